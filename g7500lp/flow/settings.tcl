source g7500/flow/settings.tcl
