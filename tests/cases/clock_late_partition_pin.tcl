# Copies a top netlist with two delay cells between u_sector3's clk_core pin and its net, which puts that
# partition's registers about 1 ns late and the block's skew past its limit.
lassign $argv source_file target_file
set handle [open $source_file]
set text [read $handle]
close $handle

set instance [string first "edt_sector u_sector3 (" $text]
set close [string first ");" $text $instance]
set ports [string range $text $instance $close]
if {$instance < 0 || ![regexp {\.clk_core\(([^)]+)\)} $ports -> net]} {
  puts stderr "no clk_core connection of u_sector3 in $source_file"
  exit 1
}
set net [string trim $net]
set ports [regsub {\.clk_core\([^)]+\)} $ports ".clk_core(clock_late_1)"]
set text [string replace $text $instance $close $ports]

set cells "
 wire clock_late_0;
 wire clock_late_1;
 sg13g2_dlygate4sd3_1 clock_late_delay_0 (.A($net), .X(clock_late_0));
 sg13g2_dlygate4sd3_1 clock_late_delay_1 (.A(clock_late_0), .X(clock_late_1));
endmodule"
set end [string last "endmodule" $text]
set text [string replace $text $end [expr {$end + 8}] $cells]

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
