/* ============================================================================ */
/* thermal_sensor_tt.lib */
/* Timing and power of the thermal sensor, TT corner */
/* ============================================================================ */

library (thermal_sensor_tt) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  voltage_unit                   : "1V";
  current_unit                   : "1mA";
  leakage_power_unit             : "1pW";
  pulling_resistance_unit        : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process                    : 1;
  nom_temperature                : 25;
  nom_voltage                    : 0.70;

  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 10;
  slew_lower_threshold_pct_fall  : 10;
  slew_upper_threshold_pct_rise  : 90;
  slew_upper_threshold_pct_fall  : 90;
  slew_derate_from_library       : 1;

  default_max_transition         : 320;
  default_fanout_load            : 1;
  default_cell_leakage_power     : 0;
  default_inout_pin_cap          : 0;
  default_input_pin_cap          : 0;
  default_output_pin_cap         : 0;

  /* The sensor runs from its own 0.7 V supply at every corner. */
  voltage_map (VDDA, 0.7);
  voltage_map (VSS, 0);

  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;

  lu_table_template (output_load_5) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 2.88, 11.52, 23.04, 46.08");
  }

  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from  : 11;
    bit_to    : 0;
    downto    : true;
  }

  cell (thermal_sensor) {
    area                : 240;
    is_macro_cell       : true;
    dont_touch          : true;
    dont_use            : true;
    interface_timing    : true;
    cell_leakage_power  : 280000000;

    /* 0.4 mA from VDDA, drawn whether or not a conversion runs */
    leakage_power () {
      related_pg_pin : VDDA;
      value          : 280000000;
    }

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type      : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    pin (CLK) {
      direction          : input;
      clock              : true;
      capacitance        : 0.60;
      max_transition     : 160;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }

    pin (START) {
      direction          : input;
      capacitance        : 0.45;
      max_transition     : 320;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("130"); }
        fall_constraint (scalar) { values ("130"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("18"); }
        fall_constraint (scalar) { values ("18"); }
      }
    }

    pin (DONE) {
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin   : "CLK";
        timing_type   : rising_edge;
        timing_sense  : non_unate;
        cell_rise (output_load_5) { values ("1401.2, 1404.9, 1419.6, 1439.2, 1478.3"); }
        cell_fall (output_load_5) { values ("1401.2, 1404.9, 1419.6, 1439.2, 1478.3"); }
        rise_transition (output_load_5) { values ("18.0, 23.0, 40.0, 74.0, 142.0"); }
        fall_transition (output_load_5) { values ("18.0, 23.0, 40.0, 74.0, 142.0"); }
      }
    }

    bus (CODE) {
      bus_type           : code_bus;
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin   : "CLK";
        timing_type   : rising_edge;
        timing_sense  : non_unate;
        cell_rise (output_load_5) { values ("1401.2, 1404.9, 1419.6, 1439.2, 1478.3"); }
        cell_fall (output_load_5) { values ("1401.2, 1404.9, 1419.6, 1439.2, 1478.3"); }
        rise_transition (output_load_5) { values ("18.0, 23.0, 40.0, 74.0, 142.0"); }
        fall_transition (output_load_5) { values ("18.0, 23.0, 40.0, 74.0, 142.0"); }
      }
    }
  }
}
