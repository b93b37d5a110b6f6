// Region router status record

package router_pkg;

  // router to fragment builder, one per event
  typedef struct packed {
    logic [23:0] l1id;
    logic [15:0] links_missing;
    logic [15:0] links_truncated;
    logic [15:0] copy_a_bad;
    logic [15:0] copy_b_bad;
    logic        damaged_kept;
    logic        size_error;
    logic        crc_error;
    logic [7:0]  regions_overflowed;
    logic        datapath_error;
  } route_status_t;

endpackage
