package pseq_bench;

  // One scan chain of a device under test. Bit 0 is the scan-in end and the last bit drives
  // scan-out. A capture pulse applies the device's own logic between the cells.
  class pseq_scan_chain;
    bit cells [$];

    function new(int length = 0);
      for (int i = 0; i < length; i++) begin
        cells.push_back(1'($urandom));
      end
    endfunction

    function pseq_scan_chain copy();
      pseq_scan_chain twin;
      twin = new();
      twin.cells = cells;
      return twin;
    endfunction

    function int length();
      return cells.size();
    endfunction

    function bit scan_out();
      return cells[cells.size() - 1];
    endfunction

    function void shift(bit value);
      void'(cells.pop_back());
      cells.push_front(value);
    endfunction

    function void flip(int position);
      cells[position] = ~cells[position];
    endfunction

    function void capture();
      bit captured [$];
      int size;
      size = cells.size();
      captured = cells;
      for (int i = 0; i < size; i++) begin
        captured[i] = cells[i] ^ cells[(i + 1) % size] ^ (i % 3 == 0);
      end
      cells = captured;
    endfunction
  endclass

endpackage
