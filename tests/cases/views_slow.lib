library (btu_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125.0;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.04680,  0.07800");
  }
  cell ("btu") {
    interface_timing : true;
    pin("clk_mac") {
      direction : input;
      clock : true;
      capacitance : 0.1380;
    }
    pin("fs_tvalid") {
      direction : output;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk_mac";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680,  0.07800");
          values("1.98745,2.10497,2.17267");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680,  0.07800");
          values("1.94383,2.04991,2.10834");
        }
      }
    }
  }
}
