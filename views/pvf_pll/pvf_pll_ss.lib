/* ========================================================================== */
/* pvf_pll_ss.lib  clock multiplier timing view, SS corner */
/* ========================================================================== */

library (pvf_pll_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1, ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.63);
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
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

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
          values ("40.55, 41.10, 42.20, 44.40, 48.80, 57.60, 75.20");
        }
        rise_transition (output_load_7) {
          values ("15.25, 16.50, 19.00, 24.00, 34.00, 54.00, 94.00");
        }
        cell_fall (output_load_7) {
          values ("42.45, 42.90, 43.80, 45.60, 49.20, 56.40, 70.80");
        }
        fall_transition (output_load_7) {
          values ("13.00, 14.00, 16.00, 20.00, 28.00, 44.00, 76.00");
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
          values ("64.00, 68.00, 76.00, 92.00, 124.00, 188.00, 316.00");
        }
        rise_transition (output_load_7) {
          values ("17.00, 22.00, 32.00, 52.00, 92.00, 172.00, 332.00");
        }
        cell_fall (output_load_7) {
          values ("61.50, 65.00, 72.00, 86.00, 114.00, 170.00, 282.00");
        }
        fall_transition (output_load_7) {
          values ("14.00, 18.00, 26.00, 42.00, 74.00, 138.00, 266.00");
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
        rise_constraint (scalar) { values ("60.00"); }
        fall_constraint (scalar) { values ("60.00"); }
      }
      timing () {
        related_pin : clk_ref;
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("25.00"); }
        fall_constraint (scalar) { values ("25.00"); }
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
        rise_constraint (scalar) { values ("60.00"); }
        fall_constraint (scalar) { values ("60.00"); }
      }
      timing () {
        related_pin : clk_ref;
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("25.00"); }
        fall_constraint (scalar) { values ("25.00"); }
      }
    }
  }
}
