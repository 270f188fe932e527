# UNCONSTRAINED ENDPOINTS
set block [ord::get_db_block]
# Input bits that drive nothing (the page offset of an L1 request, unread bits
# of a walk line) are listed once the port delays take a reference pin, and
# are no endpoints.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set endpoints [lmap name [lrange [split [string trim $unconstrained] \n] 1 end] {
  set name [string trim $name]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} continue
  set name
}]
if {[llength $endpoints]} {
  puts $unconstrained
  error "the design has [llength $endpoints] unconstrained endpoints"
}

# MACROS
source flow/check_macros.tcl

# SUPPLIES
# Every supply pin is on its net, and each net's grid is one piece.
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "[$inst getName]/[[$pin getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
