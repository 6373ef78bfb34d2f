/* ========================================================================== */
/* pvf_pll_tt.lib  clock multiplier timing view, TT corner */
/* ========================================================================== */

library (pvf_pll_TT) {
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.7);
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
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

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
          values ("28.38, 28.77, 29.54, 31.08, 34.16, 40.32, 52.64");
        }
        rise_transition (output_load_7) {
          values ("10.67, 11.55, 13.30, 16.80, 23.80, 37.80, 65.80");
        }
        cell_fall (output_load_7) {
          values ("29.71, 30.03, 30.66, 31.92, 34.44, 39.48, 49.56");
        }
        fall_transition (output_load_7) {
          values ("9.10, 9.80, 11.20, 14.00, 19.60, 30.80, 53.20");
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
          values ("44.80, 47.60, 53.20, 64.40, 86.80, 131.60, 221.20");
        }
        rise_transition (output_load_7) {
          values ("11.90, 15.40, 22.40, 36.40, 64.40, 120.40, 232.40");
        }
        cell_fall (output_load_7) {
          values ("43.05, 45.50, 50.40, 60.20, 79.80, 119.00, 197.40");
        }
        fall_transition (output_load_7) {
          values ("9.80, 12.60, 18.20, 29.40, 51.80, 96.60, 186.20");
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
        rise_constraint (scalar) { values ("42.00"); }
        fall_constraint (scalar) { values ("42.00"); }
      }
      timing () {
        related_pin : clk_ref;
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("17.50"); }
        fall_constraint (scalar) { values ("17.50"); }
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
        rise_constraint (scalar) { values ("42.00"); }
        fall_constraint (scalar) { values ("42.00"); }
      }
      timing () {
        related_pin : clk_ref;
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("17.50"); }
        fall_constraint (scalar) { values ("17.50"); }
      }
    }
  }
}
