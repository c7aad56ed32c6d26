library (pvt_sensor_ff) {
  comment : "PVT sensor, black-box timing view";
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_max_transition : 0.320;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.320");
    index_2 ("0.001, 0.040");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.005, 0.320");
    index_2 ("0.005, 0.320");
  }
  power_lut_template (energy_1) {
    variable_1 : input_transition_time;
    index_1 ("0.005, 0.320");
  }
  type (bus_2) {
    base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; downto : true;
  }
  type (bus_12) {
    base_type : array; data_type : bit; bit_width : 12; bit_from : 11; bit_to : 0; downto : true;
  }

  cell (pvt_sensor) {
    area : 432;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 100;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0025;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      internal_power () {
        rise_power (energy_1) {
          values ("3.556, 3.556");
        }
        fall_power (energy_1) {
          values ("0.0, 0.0");
        }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.0015;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
        fall_constraint (constraint_2x2) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
        fall_constraint (constraint_2x2) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
      }
    }
    bus (mode) {
      bus_type : bus_2;
      direction : input;
      capacitance : 0.0015;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
        fall_constraint (constraint_2x2) {
          values ("0.120, 0.120", "0.120, 0.120");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
        fall_constraint (constraint_2x2) {
          values ("0.040, 0.040", "0.040, 0.040");
        }
      }
    }
    bus (code) {
      bus_type : bus_12;
      direction : output;
      max_capacitance : 0.040;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("0.150, 0.150", "0.150, 0.150");
        }
        cell_fall (delay_2x2) {
          values ("0.150, 0.150", "0.150, 0.150");
        }
        rise_transition (delay_2x2) {
          values ("0.016, 0.064", "0.016, 0.064");
        }
        fall_transition (delay_2x2) {
          values ("0.016, 0.064", "0.016, 0.064");
        }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 0.040;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("0.150, 0.150", "0.150, 0.150");
        }
        cell_fall (delay_2x2) {
          values ("0.150, 0.150", "0.150, 0.150");
        }
        rise_transition (delay_2x2) {
          values ("0.016, 0.064", "0.016, 0.064");
        }
        fall_transition (delay_2x2) {
          values ("0.016, 0.064", "0.016, 0.064");
        }
      }
    }
  }
}
