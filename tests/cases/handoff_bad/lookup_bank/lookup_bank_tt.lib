/* ===========================================================================
   lookup_bank_tt.lib  Timing view at TT
   =========================================================================== */
library (lookup_bank_TT) {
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
