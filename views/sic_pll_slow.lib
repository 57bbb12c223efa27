/* ============================================================================
   sic_pll_slow.lib  PLL black box timing view, slow_1p08V_125C
   ============================================================================ */

library (sic_pll_slow_1p08V_125C) {
  technology (cmos);
  delay_model                : table_lookup;
  time_unit                  : "1ns";
  voltage_unit               : "1V";
  current_unit               : "1uA";
  leakage_power_unit         : "1nW";
  pulling_resistance_unit    : "1kohm";
  capacitive_load_unit (1, pf);

  nom_process                : 1;
  nom_voltage                : 1.08;
  nom_temperature            : 125;
  operating_conditions (slow_1p08V_125C) {
    process                  : 1;
    voltage                  : 1.08;
    temperature              : 125;
    tree_type                : balanced_tree;
  }
  default_operating_conditions : slow_1p08V_125C;

  voltage_map (VDDPLL, 1.08);
  voltage_map (VSSPLL, 0.0);

  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 30;
  slew_upper_threshold_pct_rise  : 70;
  slew_lower_threshold_pct_fall  : 30;
  slew_upper_threshold_pct_fall  : 70;
  slew_derate_from_library       : 0.5;
  default_max_transition         : 0.5;
  default_fanout_load            : 1;
  default_input_pin_cap          : 0.0;
  default_output_pin_cap         : 0.0;
  default_cell_leakage_power     : 0.0;

  lu_table_template (pll_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.005, 0.010, 0.020, 0.040, 0.080");
  }

  cell (sic_pll) {
    area              : 27000;
    is_macro_cell     : true;
    dont_touch        : true;
    dont_use          : true;

    pg_pin (VDDPLL) {
      voltage_name    : VDDPLL;
      pg_type         : primary_power;
    }
    pg_pin (VSSPLL) {
      voltage_name    : VSSPLL;
      pg_type         : primary_ground;
    }

    /* Reference and reset, the reset released against REF */
    pin (REF) {
      direction          : input;
      clock              : true;
      capacitance        : 0.004;
      max_transition     : 0.5;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (RST_N) {
      direction          : input;
      capacitance        : 0.003;
      max_transition     : 0.5;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin      : "REF";
        timing_type      : recovery_rising;
        rise_constraint (scalar) { values ("0.250"); }
      }
      timing () {
        related_pin      : "REF";
        timing_type      : removal_rising;
        rise_constraint (scalar) { values ("0.150"); }
      }
    }

    /* Output clock. It carries no arc from REF, because the core clock is
       created on this pin and an arc would let clk_ref reach the core
       registers as a second clock. */
    pin (CLK) {
      direction          : output;
      max_capacitance    : 0.04;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* Lock flag, set and cleared by the lock detector on REF */
    pin (LOCK) {
      direction          : output;
      max_capacitance    : 0.04;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin      : "REF";
        timing_type      : rising_edge;
        cell_rise (pll_load)       { values ("0.420, 0.431, 0.444, 0.470, 0.522, 0.625"); }
        cell_fall (pll_load)       { values ("0.420, 0.431, 0.444, 0.470, 0.522, 0.625"); }
        rise_transition (pll_load) { values ("0.045, 0.060, 0.080, 0.120, 0.200, 0.360"); }
        fall_transition (pll_load) { values ("0.045, 0.060, 0.080, 0.120, 0.200, 0.360"); }
      }
    }
  }
}
