/* ===========================================================================
   lookup_bank_ss.lib  Timing view at SS that names another cell
   =========================================================================== */
library (lookup_bank_SS) {
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  cell (range_indexer) {
    pin (core_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.5 ;
    }
  }
}
