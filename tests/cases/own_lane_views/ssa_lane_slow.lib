/* Lane view cut down to one input and one output, for the view check's test */
library (ssa_lane_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,40");
    index_2("0,10,40");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.2,2.88,11.52");
  }
  cell (ssa_lane) {
    pin("phy_rx_data[0]") {
      direction : input;
      capacitance : 0.74;
      timing() {
        related_pin : "rx_clk";
        timing_type : setup_rising;
        rise_constraint(constraint_template) {
 values("290.8,294.8,305.9",\
 "288.7,292.7,303.9",\
 "284.7,288.6,299.8");
        }
        fall_constraint(constraint_template) {
 values("379.6,383.1,394.4",\
 "377.5,381.0,392.4",\
 "373.5,377.0,388.3");
        }
      }
      timing() {
        related_pin : "rx_clk";
        timing_type : hold_rising;
        rise_constraint(constraint_template) {
 values("-145.9,-149.5,-159.6",\
 "-143.8,-147.4,-157.5",\
 "-139.3,-142.9,-153.0");
        }
        fall_constraint(constraint_template) {
 values("-223.0,-226.2,-236.5",\
 "-220.9,-224.0,-234.3",\
 "-216.4,-219.6,-229.9");
        }
      }
    }
    pin("phy_tx_data[0]") {
      direction : output;
      capacitance : 0.2027;
      timing() {
        related_pin : "tx_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("374.8,385.1,414.0",\
 "389.0,399.3,428.2");
        }
        cell_fall(delay_template) {
 values("365.3,374.3,382.5",\
 "379.5,388.5,396.7");
        }
      }
      timing() {
        related_pin : "tx_clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("425.4,435.6,464.6",\
 "439.6,449.9,478.8");
        }
        cell_fall(delay_template) {
 values("415.7,424.8,433.0",\
 "429.9,439.0,447.2");
        }
      }
    }
  }
}
