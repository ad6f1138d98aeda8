package pseq_pkg;

  localparam int CHANNELS = 8;

  // BIST broadcast from the controller to every collar
  typedef struct packed {
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic [9:0] addr;
    logic       wdata;
    logic       cmp;
    logic       exp;
    logic       clear;
    logic       inject;
    logic [3:0] inject_sel;
  } bist_bus_t;

endpackage
