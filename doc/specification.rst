Particle-flow linker board specification
=========================================

The board takes the calorimeter clusters and tracks of every Level-1 accepted
event from sixteen front-end links, links each track to a cluster at the
calorimeter face, subtracts the expected energy of the linked tracks from each
cluster, and sends one fragment per accept to the output link. A cluster whose
remaining energy exceeds a programmable multiple of its resolution is flagged as
a neutral candidate. The image runs on an LFE5U-85F-7BG554.

This guide describes the board as you see it from its links, its pins and its
registers, and then unit by unit. The chapters are:

.. toctree::
   :maxdepth: 1

   spec/overview
   spec/formats
   spec/lane
   spec/selector
   spec/router
   spec/engine
   spec/builder
   spec/timing
   spec/spy
   spec/protection
   spec/registers
   spec/model
   spec/cases
   clocks
   pins
   floorplan
   interface
   design_review
   verification
   verification_units
   verification_units2
   verification_select
   verification_spy
   verification_ring
