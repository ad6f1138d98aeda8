library (block_slow) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  cell (block) {
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (a) {
      direction : input;
      capacitance : 0.01;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("2.000");
        }
        cell_fall (scalar) {
          values ("2.100");
        }
      }
    }
  }
}
