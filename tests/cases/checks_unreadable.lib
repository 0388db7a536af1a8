/* ============================================================================
 * checks_unreadable.lib: Liberty text cut short inside a cell
 * ============================================================================ */

library (checks_unreadable) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  cell (CUT_SHORT) {
    area : 1.0 ;
    pin (A) {
      direction : input ;
