// Slice types and constants
package sgu_slice_pkg;

  // Line sideband from the bus
  typedef struct packed {
    logic        format;
    logic        mode;
    logic        first_desc;
    logic        first_tile;
    logic [11:0] row;
    logic [3:0]  line;
    logic [7:0]  value_row;
    logic [7:0]  index_row;
  } line_info_t;

  // Index record fields known before placement
  typedef struct packed {
    logic [63:0] pattern;
    logic [15:0] dense;
    logic [2:0]  granules;
  } line_index_t;

endpackage
