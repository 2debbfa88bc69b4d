/* Deliberately bad partition view: the clock pin has no clock tree path,
   as a model written with the clock left ideal would have it. The top's
   partition_insertion must stop on it rather than read an insertion delay
   of 0. */
library (l2p_bank_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (l2p_bank) {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
  }
}
