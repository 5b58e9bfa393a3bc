/* ---------------------------------------------------------------------------- */
/* bad_shift_model.lib  Made by bad_shift_model.py, scan_out[5] has no arcs     */
/* ---------------------------------------------------------------------------- */

library (alkalurops_cal_shift_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  type (adc_data) {
    base_type : array;
    data_type : bit;
    bit_width : 48;
    bit_from : 47;
    bit_to : 0;
    downto : true;
  }
  type (chz_data) {
    base_type : array;
    data_type : bit;
    bit_width : 48;
    bit_from : 47;
    bit_to : 0;
    downto : true;
  }
  type (hop_idx) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (ring_in) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }
  type (ring_out) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }
  type (scan_in) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (scan_out) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell ("alkalurops_cal") {
    pin("clk_smp") {
      direction : input;
      capacitance : 0.5;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.5;
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "tst_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("40"); }
        fall_constraint(scalar) { values("40"); }
      }
      timing() {
        related_pin : "tst_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("10"); }
        fall_constraint(scalar) { values("10"); }
      }
    }
    pin("adc_valid") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "tst_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("40"); }
        fall_constraint(scalar) { values("40"); }
      }
      timing() {
        related_pin : "tst_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("10"); }
        fall_constraint(scalar) { values("10"); }
      }
    }
    bus("chz_data") {
      bus_type : chz_data;
      direction : output;
      timing() {
        related_pin : "tst_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450"); }
        cell_fall(scalar) { values("450"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("chz_valid") {
      direction : output;
      timing() {
        related_pin : "tst_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("450"); }
        cell_fall(scalar) { values("450"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("hop_clk") {
      direction : output;
      clock : true;
      timing() {
        related_pin : "tst_clk";
        timing_type : combinational;
        cell_rise(scalar) { values("400"); }
        cell_fall(scalar) { values("400"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    bus("hop_idx") {
      bus_type : hop_idx;
      direction : output;
      timing() {
        related_pin : "tst_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("420"); }
        cell_fall(scalar) { values("420"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("ring_clk") {
      direction : input;
      capacitance : 0.5;
    }
    pin("ring_rst_n") {
      direction : input;
      capacitance : 0.5;
    }
    bus("ring_in") {
      bus_type : ring_in;
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "tst_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("40"); }
        fall_constraint(scalar) { values("40"); }
      }
      timing() {
        related_pin : "tst_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("10"); }
        fall_constraint(scalar) { values("10"); }
      }
    }
    bus("ring_out") {
      bus_type : ring_out;
      direction : output;
      timing() {
        related_pin : "tst_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("500"); }
        cell_fall(scalar) { values("500"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("tst_clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin("tst_mode") {
      direction : input;
      capacitance : 0.5;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.5;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "tst_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("40"); }
        fall_constraint(scalar) { values("40"); }
      }
      timing() {
        related_pin : "tst_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("10"); }
        fall_constraint(scalar) { values("10"); }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[0]") {
        timing() {
          related_pin : "tst_clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("380"); }
          cell_fall(scalar) { values("380"); }
          rise_transition(scalar) { values("20"); }
          fall_transition(scalar) { values("20"); }
        }
      }
      pin("scan_out[1]") {
        timing() {
          related_pin : "tst_clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("380"); }
          cell_fall(scalar) { values("380"); }
          rise_transition(scalar) { values("20"); }
          fall_transition(scalar) { values("20"); }
        }
      }
      pin("scan_out[2]") {
        timing() {
          related_pin : "tst_clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("380"); }
          cell_fall(scalar) { values("380"); }
          rise_transition(scalar) { values("20"); }
          fall_transition(scalar) { values("20"); }
        }
      }
      pin("scan_out[3]") {
        timing() {
          related_pin : "tst_clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("380"); }
          cell_fall(scalar) { values("380"); }
          rise_transition(scalar) { values("20"); }
          fall_transition(scalar) { values("20"); }
        }
      }
      pin("scan_out[4]") {
        timing() {
          related_pin : "tst_clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("380"); }
          cell_fall(scalar) { values("380"); }
          rise_transition(scalar) { values("20"); }
          fall_transition(scalar) { values("20"); }
        }
      }
      pin("scan_out[5]") {
      }
      pin("scan_out[6]") {
        timing() {
          related_pin : "tst_clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("380"); }
          cell_fall(scalar) { values("380"); }
          rise_transition(scalar) { values("20"); }
          fall_transition(scalar) { values("20"); }
        }
      }
      pin("scan_out[7]") {
        timing() {
          related_pin : "tst_clk";
          timing_type : rising_edge;
          cell_rise(scalar) { values("380"); }
          cell_fall(scalar) { values("380"); }
          rise_transition(scalar) { values("20"); }
          fall_transition(scalar) { values("20"); }
        }
      }
    }
  }
}
