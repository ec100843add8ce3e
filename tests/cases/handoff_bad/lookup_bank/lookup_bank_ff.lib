/* ===========================================================================
   lookup_bank_ff.lib  Timing view at FF
   =========================================================================== */
library (lookup_bank_FF) {
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  cell (lookup_bank) {
    pin (core_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.5 ;
    }
  }
}
