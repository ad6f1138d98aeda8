// die settings from the design file's defines, the standard die's by default
`ifndef PSEQ_BUFFER_ADDR_BITS
`define PSEQ_BUFFER_ADDR_BITS 10
`endif
`ifndef PSEQ_ID_VALUE
`define PSEQ_ID_VALUE 32'h5053_4551
`endif
`ifndef PSEQ_REVISION_MAJOR
`define PSEQ_REVISION_MAJOR 3
`endif
`ifndef PSEQ_REVISION_MINOR
`define PSEQ_REVISION_MINOR 1
`endif

package pseq_pkg;

  localparam int CHANNELS = 8;

  // buffer depth: ring buffers and the vector SRAM alike
  localparam int BUFFER_ADDR_BITS = `PSEQ_BUFFER_ADDR_BITS;
  localparam int BUFFER_WORDS = 2 ** BUFFER_ADDR_BITS;
  localparam int BLOCK_WORDS = 8;
  localparam int BUFFER_BLOCKS = BUFFER_WORDS / BLOCK_WORDS;

  // word address, and pointer with its wrap bit
  typedef logic [BUFFER_ADDR_BITS-1:0] word_addr_t;
  typedef logic [BUFFER_ADDR_BITS:0] word_ptr_t;

  // identity
  localparam logic [31:0] CHIP_ID = 32'(`PSEQ_ID_VALUE);
  localparam logic [7:0] REVISION_MAJOR = 8'(`PSEQ_REVISION_MAJOR);
  localparam logic [7:0] REVISION_MINOR = 8'(`PSEQ_REVISION_MINOR);

  // BIST broadcast from the controller to every collar
  typedef struct packed {
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    word_addr_t addr;
    logic       wdata;
    logic       cmp;
    logic       exp;
    logic       clear;
    logic       inject;
    logic [3:0] inject_sel;
  } bist_bus_t;

endpackage
