package pseq_sync_resolution;

  // instance names whose synchronizer resolves one edge late, set by the testbench while the
  // unit is in reset
  string late_names[$];

  function automatic bit is_late(string path);
    foreach (late_names[i]) begin
      int from;
      from = path.len() - late_names[i].len();
      if (from >= 0 && path.substr(from, path.len() - 1) == late_names[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module pseq_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  string path;
  logic  late;
  logic  held;
  logic  stage1;

  initial path = $sformatf("%m");

  // a late instance passes every change of d through one more flop, as a first stage that
  // resolved to its old value at the first edge would; the choice is taken only in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= pseq_sync_resolution::is_late(path);
      held <= 1'b0;
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      held <= d;
      stage1 <= late ? held : d;
      q <= stage1;
    end
  end

endmodule
