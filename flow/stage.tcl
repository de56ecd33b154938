# One stage: load the previous database, run the stage's script, save

# Any error ends the run with a failure. Without this the tool would go on
# to read commands from its input and end as if all had passed.
if {[catch {
  set_thread_count $::env(THREADS)
  source $::env(TECH_TCL)
  source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

  if {$::env(STAGE_IN) ne ""} {
    read_db $::env(STAGE_IN)
  }

  source $::env(STAGE_SCRIPT)

  if {$::env(STAGE_OUT) ne ""} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
    write_verilog $::env(STAGE_OUT).v
  }
} message]} {
  puts "Stage failed: $message"
  exit 1
}

exit
