# UNCONSTRAINED ENDPOINTS
set block [ord::get_db_block]
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {$unconstrained ne ""} {
  puts $unconstrained
  error "the design has unconstrained endpoints"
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
