library (fbc_lane_SS) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,40,314.586");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("1.3342,11.52,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("1.3342,11.52,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }

  cell ("fbc_lane") {
    area : 7003.477;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 5.7875;
      max_transition : 314.58600;
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("896.95312");
        }
        fall_constraint(scalar) {
          values("896.95312");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("177.48,184.69,230.94");
        }
        cell_fall(template_1) {
 values("177.16,184.29,233.05");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("220.65,227.87,276.66");
        }
        cell_fall(template_1) {
 values("229.26,236.43,287.26");
        }
      }
    }
    pin("in_credit") {
      direction : output;
      capacitance : 1.3342;
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("309.3,337.89,552.37",\
 "346.29,374.88,589.36");
        }
        rise_transition(template_3) {
 values("15.13,40.85,294.86");
        }
        cell_fall(template_2) {
 values("305.79,316.86,492.33",\
 "342.78,353.85,529.31");
        }
        fall_transition(template_3) {
 values("14.88,36.2,281.4");
        }
      }
    }
    pin("out_ready") {
      direction : output;
      capacitance : 0.1849;
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("315.68,330.64,539.77",\
 "352.67,367.63,576.76");
        }
        rise_transition(template_3) {
 values("15.03,25.72,263.88");
        }
        cell_fall(template_2) {
 values("320.14,333.92,494.57",\
 "357.13,370.91,531.55");
        }
        fall_transition(template_3) {
 values("15.41,34.29,376.55");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("334.37,349.32,558.46",\
 "371.3,386.24,595.38");
        }
        rise_transition(template_3) {
 values("15.04,25.72,263.88");
        }
        cell_fall(template_2) {
 values("338.11,351.89,512.54",\
 "375.03,388.82,549.46");
        }
        fall_transition(template_3) {
 values("15.43,34.3,376.56");
        }
      }
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.8160;
      max_transition : 319.82812;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("111.09,97.89",\
 "125.24,112.03");
        }
        fall_constraint(template_4) {
 values("101.91,91.47",\
 "116.06,105.61");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-31.2,-18.75",\
 "-45.37,-32.9");
        }
        fall_constraint(template_4) {
 values("-22.6,-10.04",\
 "-36.73,-24.18");
        }
      }
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.6402;
      max_transition : 319.87561;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("54.21,44.1",\
 "68.36,58.25");
        }
        fall_constraint(template_4) {
 values("42.87,31.8",\
 "57.02,45.95");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("20.61,31.77",\
 "7.7,18.86");
        }
        fall_constraint(template_4) {
 values("41.5,53.76",\
 "28.6,40.85");
        }
      }
    }
    pin("out_credit") {
      direction : input;
      capacitance : 0.5521;
      max_transition : 319.9043;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("61.4,50.92",\
 "75.55,65.07");
        }
        fall_constraint(template_4) {
 values("49.03,38.11",\
 "63.18,52.26");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("14.52,25.03",\
 "1.61,12.12");
        }
        fall_constraint(template_4) {
 values("35.8,46.66",\
 "22.89,33.75");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 2.4113;
      max_transition : 318.912;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("88.16,76.43",\
 "102.31,90.58");
        }
        fall_constraint(template_4) {
 values("80.02,67.5",\
 "94.17,81.65");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-6.44,4.9",\
 "-19.35,-8.01");
        }
        fall_constraint(template_4) {
 values("12.7,24.33",\
 "-0.21,11.42");
        }
      }
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      capacitance : 0.0000;
    pin("in_data[1]") {
      direction : input;
      capacitance : 0.6294;
      max_transition : 319.87708;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("55.28,45.16",\
 "69.43,59.31");
        }
        fall_constraint(template_4) {
 values("42.42,31.38",\
 "56.57,45.53");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("19.44,30.62",\
 "6.54,17.72");
        }
        fall_constraint(template_4) {
 values("40.92,53.12",\
 "28.02,40.22");
        }
      }
    }
    pin("in_data[0]") {
      direction : input;
      capacitance : 0.6336;
      max_transition : 319.87561;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("55.08,44.98",\
 "69.23,59.13");
        }
        fall_constraint(template_4) {
 values("43.51,32.45",\
 "57.66,46.59");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("20.03,31.19",\
 "7.12,18.28");
        }
        fall_constraint(template_4) {
 values("40.94,53.17",\
 "28.04,40.27");
        }
      }
    }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
      capacitance : 0.0000;
    pin("out_data[0]") {
      direction : output;
      capacitance : 0.1770;
      max_transition : 320.00000;
      max_capacitance : 23.04000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("318.42,333.4,542.51",\
 "355.41,370.39,579.5");
        }
        rise_transition(template_3) {
 values("15.01,25.7,263.79");
        }
        cell_fall(template_2) {
 values("322.75,336.53,497.2",\
 "359.74,373.52,534.19");
        }
        fall_transition(template_3) {
 values("15.38,34.27,376.49");
        }
      }
    }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.5917;
      max_transition : 319.8913;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("58.77,48.6",\
 "72.92,62.75");
        }
        fall_constraint(template_4) {
 values("46.3,35.21",\
 "60.45,49.36");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("17.35,28.5",\
 "4.44,15.59");
        }
        fall_constraint(template_4) {
 values("38.12,50.3",\
 "25.21,37.39");
        }
      }
    }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      capacitance : 0.0000;
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.1658;
      max_transition : 320.00000;
      max_capacitance : 23.04000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("301.87,316.82,525.96",\
 "338.86,353.81,562.95");
        }
        rise_transition(template_3) {
 values("14.97,25.66,263.7");
        }
        cell_fall(template_2) {
 values("306.2,319.98,480.63",\
 "343.19,356.97,517.62");
        }
        fall_transition(template_3) {
 values("15.35,34.24,376.41");
        }
      }
    }
    }
  }

}
