# Clock and on-chip variation, shared by every level and mode (times in ps)

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry twice the
# standard derate. Each level loads the views of its own macros, or none.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}
