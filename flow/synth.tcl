# Whole-design synthesis
yosys -import

set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "pf_top"}]
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
set extra [expr {[info exists ::env(SYNTH_EXTRA)] ? $::env(SYNTH_EXTRA) : ""}]

# Read the file list, then the primitive declarations ahead of the RTL
set files {}
set list [open [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "flow/rtl_files.f"}]]
foreach line [split [read $list] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} { lappend files $line }
}
close $list

read_slang flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv {*}$extra {*}$files --top $top
hierarchy -check -top $top

# Keep the elaborated design for the triplication count
write_json $out/${top}_rtl.json

# Map to ECP5 cells. ABC's own equivalence check of every mapped snippet
# (&verify) changes no cell and costs run time, so it is left out. Wide LUTs
# are left to LUT4 cells, because each PFUMX takes a logic cell of its own
# after packing and ties two LUTs to one slice.
scratchpad -set abc9.verify 0
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synth_ecp5 -nowidelut {*}$options -top $top -json $out/$top.json
tee -o $out/stat.txt stat

# Disconnect carry outs that nothing reads, which nextpnr would end with a feed-out cell
exec python3 flow/trim_carry.py $out/$top.json --top $top >@ stdout
