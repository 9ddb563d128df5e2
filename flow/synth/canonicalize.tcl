# a black box keeps the parameters of its RTL, which a netlist reader refuses on a cell
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set text [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
      setparam -unset $name t:$module
    }
  }
}
