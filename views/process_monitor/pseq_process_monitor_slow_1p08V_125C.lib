library (pseq_process_monitor_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  default_max_transition : 1.5;

  type (count_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (pseq_process_monitor) {
    area : 122500;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 50000;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.010;
      max_transition : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.005;
      max_transition : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.300");
        }
        fall_constraint (scalar) {
          values ("0.300");
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.100");
        }
        fall_constraint (scalar) {
          values ("0.100");
        }
      }
    }

    bus (count) {
      bus_type : count_bus;
      direction : output;
      max_capacitance : 0.200;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("1.000");
        }
        cell_fall (scalar) {
          values ("1.000");
        }
        rise_transition (scalar) {
          values ("0.300");
        }
        fall_transition (scalar) {
          values ("0.300");
        }
      }
    }

    pin (valid) {
      direction : output;
      max_capacitance : 0.200;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("1.000");
        }
        cell_fall (scalar) {
          values ("1.000");
        }
        rise_transition (scalar) {
          values ("0.300");
        }
        fall_transition (scalar) {
          values ("0.300");
        }
      }
    }
  }
}
