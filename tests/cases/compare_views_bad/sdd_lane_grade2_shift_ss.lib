/* sdd_lane, speed grade 2, mode shift, corner SS, cut down. The hold check of
   rst_n is one value apart from grade 1's. */
library (sdd_lane_grade2_shift_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40,160");
    index_2("5,40,160");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40,160");
    index_2("1.44,5.76,23.04");
  }
  cell ("sdd_lane") {
    pin("lane_clk") {
      direction : input;
      clock : true;
      capacitance : 4.8127;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 5.2091;
      timing() {
        related_pin : "lane_clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("168.16,154.02,122.45",\
                 "182.85,169.71,137.14",\
                 "210.94,196.8,165.23");
        }
      }
      timing() {
        related_pin : "lane_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("-108.74,-93.11,-58.22",\
                 "-122.1,-106.47,-71.57",\
                 "-140.2,-124.6,-89.7");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() {
        related_pin : "lane_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("301.2,318.4,371.9",\
                 "309.8,327.0,380.5",\
                 "331.5,348.7,402.2");
        }
      }
    }
  }
}
