library (boundary_early) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;

  /* The registers around sva as the budgets of constraints/sva_budgets.sdc see them, early figures.
     Clock-to-output and hold are the budgets' minimum of 0 ps. */

  cell (fabric_launch) {
    area : 0;
    pin (CK) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }

  cell (fabric_capture) {
    area : 0;
    pin (CK) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (D) {
      direction : input;
      capacitance : 4;
      timing () {
        related_pin : "CK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("400"); }
        fall_constraint (scalar) { values ("400"); }
      }
      timing () {
        related_pin : "CK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
  }
  cell (ring_launch) {
    area : 0;
    pin (CK) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }

  cell (ring_capture) {
    area : 0;
    pin (CK) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (D) {
      direction : input;
      capacitance : 4;
      timing () {
        related_pin : "CK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("5000"); }
        fall_constraint (scalar) { values ("5000"); }
      }
      timing () {
        related_pin : "CK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
  }
  cell (host_launch) {
    area : 0;
    pin (CK) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0"); }
        cell_fall (scalar) { values ("0"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }

  cell (host_capture) {
    area : 0;
    pin (CK) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (D) {
      direction : input;
      capacitance : 4;
      timing () {
        related_pin : "CK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("444.5"); }
        fall_constraint (scalar) { values ("444.5"); }
      }
      timing () {
        related_pin : "CK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }
  }
}
