library (small_slow) {
  time_unit : "1ns";
  lu_table_template(slew_only) {
    variable_1 : input_net_transition;
    index_1("0,0.2");
  }
  cell (small) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew_only) {
          values("1.0,1.2");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew_only) {
          values("1.4,1.8");
        }
      }
    }
    pin("data_in") {
      direction : input;
    }
  }
}
