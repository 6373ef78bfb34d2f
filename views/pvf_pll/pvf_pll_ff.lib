/* ========================================================================== */
/* pvf_pll_ff.lib  clock multiplier timing view, FF corner */
/* ========================================================================== */

library (pvf_pll_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  lu_table_template (output_load_7) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 2, 4, 8, 16, 32, 64");
  }

  type (pll_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (pll_bw_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (pvf_pll) {
    area : 1200;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 0;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk_ref) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 100;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    /* Output stage delay only: the loop holds clk_out in phase with clk_ref. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 64;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk_ref;
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (output_load_7) {
          values ("22.30, 22.61, 23.21, 24.42, 26.84, 31.68, 41.36");
        }
        rise_transition (output_load_7) {
          values ("8.39, 9.08, 10.45, 13.20, 18.70, 29.70, 51.70");
        }
        cell_fall (output_load_7) {
          values ("23.35, 23.60, 24.09, 25.08, 27.06, 31.02, 38.94");
        }
        fall_transition (output_load_7) {
          values ("7.15, 7.70, 8.80, 11.00, 15.40, 24.20, 41.80");
        }
      }
    }

    /* The lock detector runs on the reference clock. */
    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk_ref;
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (output_load_7) {
          values ("35.20, 37.40, 41.80, 50.60, 68.20, 103.40, 173.80");
        }
        rise_transition (output_load_7) {
          values ("9.35, 12.10, 17.60, 28.60, 50.60, 94.60, 182.60");
        }
        cell_fall (output_load_7) {
          values ("33.83, 35.75, 39.60, 47.30, 62.70, 93.50, 155.10");
        }
        fall_transition (output_load_7) {
          values ("7.70, 9.90, 14.30, 23.10, 40.70, 75.90, 146.30");
        }
      }
    }

    /* Static settings, sampled inside the PLL on the reference clock. */
    bus (pll_div) {
      bus_type : pll_div_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk_ref;
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("33.00"); }
        fall_constraint (scalar) { values ("33.00"); }
      }
      timing () {
        related_pin : clk_ref;
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("13.75"); }
        fall_constraint (scalar) { values ("13.75"); }
      }
    }
    bus (pll_bw) {
      bus_type : pll_bw_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk_ref;
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("33.00"); }
        fall_constraint (scalar) { values ("33.00"); }
      }
      timing () {
        related_pin : clk_ref;
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("13.75"); }
        fall_constraint (scalar) { values ("13.75"); }
      }
    }
  }
}
