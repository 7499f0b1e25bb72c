/* ===========================================================================
   thermal_sensor_ff.lib: sensor timing at the FF corner
   =========================================================================== */

library (thermal_sensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  input_voltage (default_VDD_VSS_input) {
    vil : 0;
    vih : 0.77;
    vimin : 0;
    vimax : 0.77;
  }
  output_voltage (default_VDD_VSS_output) {
    vol : 0;
    voh : 0.77;
    vomin : 0;
    vomax : 0.77;
  }
  lu_table_template (load_template_1x7) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  power_lut_template (passive_power_template_7x1) {
    variable_1 : input_transition_time;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
  }
  type (trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 320;
    /* Bias and reference current of the sensor, 0.48 mW, plus 44 fJ a clock cycle (0.02 mW at 450 MHz) */
    cell_leakage_power : 480000000;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      input_voltage : default_VDD_VSS_input;
      internal_power () {
        rise_power (passive_power_template_7x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          values ("44, 44, 44, 44, 44, 44, 44");
        }
        fall_power (passive_power_template_7x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          values ("0, 0, 0, 0, 0, 0, 0");
        }
      }
    }
    pin (enable) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      input_voltage : default_VDD_VSS_input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("80");
        }
        fall_constraint (scalar) {
          values ("80");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("25");
        }
        fall_constraint (scalar) {
          values ("25");
        }
      }
    }
    pin (start) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      input_voltage : default_VDD_VSS_input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("80");
        }
        fall_constraint (scalar) {
          values ("80");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("25");
        }
        fall_constraint (scalar) {
          values ("25");
        }
      }
    }
    bus (trim) {
      bus_type : trim_bus;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      input_voltage : default_VDD_VSS_input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("80");
        }
        fall_constraint (scalar) {
          values ("80");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("25");
        }
        fall_constraint (scalar) {
          values ("25");
        }
      }
    }
    pin (done) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      output_voltage : default_VDD_VSS_output;
      /* Only the valid time (200 ps) is known, so the earliest change is taken as 0 ps.
         The two arcs carry complementary conditions because OpenSTA keeps one model
         for unconditional arcs of equal pins and role. */
      timing () {
        related_pin : "clk";
        when : "enable";
        sdf_cond : "enable";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("200, 200, 200, 200, 200, 200, 200");
        }
        rise_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
        cell_fall (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("200, 200, 200, 200, 200, 200, 200");
        }
        fall_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
      }
      timing () {
        related_pin : "clk";
        when : "!enable";
        sdf_cond : "~enable";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("0, 0, 0, 0, 0, 0, 0");
        }
        rise_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
        cell_fall (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("0, 0, 0, 0, 0, 0, 0");
        }
        fall_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
      }
    }
    bus (code) {
      bus_type : code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      output_voltage : default_VDD_VSS_output;
      /* Only the valid time (200 ps) is known, so the earliest change is taken as 0 ps.
         The two arcs carry complementary conditions because OpenSTA keeps one model
         for unconditional arcs of equal pins and role. */
      timing () {
        related_pin : "clk";
        when : "enable";
        sdf_cond : "enable";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("200, 200, 200, 200, 200, 200, 200");
        }
        rise_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
        cell_fall (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("200, 200, 200, 200, 200, 200, 200");
        }
        fall_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
      }
      timing () {
        related_pin : "clk";
        when : "!enable";
        sdf_cond : "~enable";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("0, 0, 0, 0, 0, 0, 0");
        }
        rise_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
        cell_fall (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("0, 0, 0, 0, 0, 0, 0");
        }
        fall_transition (load_template_1x7) {
          index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ("7, 9, 11, 16, 26, 46, 86");
        }
      }
    }
  }
}
