`timescale 1ns/1ps
module pseq_scan_device
  import pseq_bench::*;
(
  input  logic       clock,
  input  logic       scan_enable,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam realtime CLOCK_TO_OUT = 2.0;

  pseq_scan_chain chain [8];
  int unsigned pulses = 0;
  int unsigned shifts = 0;
  int unsigned captures = 0;
  int fault_positions [8][$];

  initial begin
    scan_out = '0;
  end

  function void load(int channel, pseq_scan_chain state);
    chain[channel] = state.copy();
    scan_out[channel] = state.scan_out();
  endfunction

  // flip a captured bit at the next capture pulse, a faulty device response
  function void inject_fault(int channel, int position);
    fault_positions[channel].push_back(position);
  endfunction

  always @(posedge clock) begin
    logic [7:0] next_out;
    next_out = scan_out;
    pulses++;
    if (scan_enable) begin
      shifts++;
    end else begin
      captures++;
    end
    for (int c = 0; c < 8; c++) begin
      if (chain[c] != null) begin
        if (scan_enable) begin
          chain[c].shift(scan_in[c]);
        end else begin
          chain[c].capture();
          while (fault_positions[c].size() > 0) begin
            int position;
            position = fault_positions[c].pop_front();
            chain[c].flip(position);
          end
        end
        next_out[c] = chain[c].scan_out();
      end
    end
    fork
      begin
        automatic logic [7:0] value = next_out;
        #(CLOCK_TO_OUT);
        scan_out = value;
      end
    join_none
  end

endmodule
