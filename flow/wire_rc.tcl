# MDET wire parasitics for placement and global-route estimates
#
# The platform's per-layer values were fitted on small designs: against the
# extraction of this block's routed layout they give Metal5 about 40% and
# Metal3 and Metal4 about 80% of the capacitance, and every layer about six
# times the resistance, and vias a tenth of the technology LEF's resistance.
# Long nets on weak drivers were then timed 1 to 2 ns short of their routed
# delay, so global-route repair left them. flow/wire_rc_fit.tcl holds values
# fitted to an extraction by scripts/fit_wire_rc.py.

source flow/wire_rc_fit.tcl

# Set each layer's and via's values for the corners given, or for the only
# corner when none is given (placement reads one corner's libraries). The
# estimate for a net before global routing uses the length-weighted mean.
proc apply_wire_rc {{corners {}}} {
  set targets [expr {[llength $corners] ? $corners : {slow}}]
  foreach corner $targets {
    set corner_args [expr {[llength $corners] ? [list -corner $corner] : {}}]
    set mean_cap 0.0
    set mean_res 0.0
    foreach {layer share} $::wire_rc_share {
      set cap [dict get $::wire_rc_capacitance($corner) $layer]
      set res [dict get $::wire_rc_resistance $layer]
      set_layer_rc -layer $layer -capacitance $cap -resistance $res {*}$corner_args
      set mean_cap [expr {$mean_cap + $share * $cap}]
      set mean_res [expr {$mean_res + $share * $res}]
    }
    foreach {via res} $::wire_rc_via_resistance {
      set_layer_rc -via $via -resistance $res {*}$corner_args
    }
    set_wire_rc -signal -capacitance $mean_cap -resistance $mean_res {*}$corner_args
    set_wire_rc -clock -capacitance $mean_cap -resistance $mean_res {*}$corner_args
  }
}
