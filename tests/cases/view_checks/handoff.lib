library (view_case) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40");
    index_2("1.44,11.52");
  }
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("view_case") {
    area : 607.461;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5480;
    }
    pin("dout") {
      direction : output;
      capacitance : 0.0000;
      max_capacitance : 184.32;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("48.20,61.70",\
 "52.90,66.30");
        }
        rise_transition(delay_2x2) {
 values("9.4,21.8",\
 "9.6,22.1");
        }
        cell_fall(delay_2x2) {
 values("45.10,57.30",\
 "49.80,62.00");
        }
        fall_transition(delay_2x2) {
 values("8.1,18.9",\
 "8.3,19.2");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.6120;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("12.40,13.90",\
 "15.50,17.00");
        }
        fall_constraint(constraint_2x2) {
 values("12.40,13.90",\
 "15.50,17.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("-4.20,-2.70",\
 "-1.10,0.40");
        }
        fall_constraint(constraint_2x2) {
 values("-4.20,-2.70",\
 "-1.10,0.40");
        }
      }
    }
    bus("din") {
      bus_type : din;
      direction : input;
    pin("din[1]") {
      direction : input;
      capacitance : 0.6120;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("12.40,13.90",\
 "15.50,17.00");
        }
        fall_constraint(constraint_2x2) {
 values("12.40,13.90",\
 "15.50,17.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("-4.20,-2.70",\
 "-1.10,0.40");
        }
        fall_constraint(constraint_2x2) {
 values("-4.20,-2.70",\
 "-1.10,0.40");
        }
      }
    }
    pin("din[0]") {
      direction : input;
      capacitance : 0.6120;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
 values("12.40,13.90",\
 "15.50,17.00");
        }
        fall_constraint(constraint_2x2) {
 values("12.40,13.90",\
 "15.50,17.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
 values("-4.20,-2.70",\
 "-1.10,0.40");
        }
        fall_constraint(constraint_2x2) {
 values("-4.20,-2.70",\
 "-1.10,0.40");
        }
      }
    }
    }
  }
}
