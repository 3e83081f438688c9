# STAGE SETUP
# The opening of a project script that ORFS's 'run' target starts: the flow's loader, the platform's
# own settings and the libraries of every corner, and 'setting', which reads an environment variable
# or gives its default where the variable is unset or empty.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
