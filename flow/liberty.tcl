# Liberty of the session's corners
#
# The kit's clock gates time CLK to GCLK only when ENA or SE is high, and
# OpenSTA then passes no clock edge through a gate whose ENA or SE is held high
# by case analysis. Shift mode holds scan_en high, so every register behind a
# clock gate was untimed in the flow's shift sessions, while sign-off times
# them: on run 017's routed database the flow read +14.6 ps of hold at SS in
# shift mode, and sign-off -22.7 ps on 66 endpoints (ec_req_data[52] into a
# controller queue entry). Each session reads a copy of the sequential Liberty
# files without that condition on the arcs to GCLK, written at run time.
proc ungated_liberty { file } {
  set dir $::env(OBJECTS_DIR)/liberty_ungated
  set copy $dir/[file tail $file]
  if { [file exists $copy] } {
    return $copy
  }
  file mkdir $dir
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in

  set kept {}
  set depth 0
  set timing_depth -1
  set removed 0
  set gates 0
  set pin ""
  foreach line $lines {
    if { [regexp {^\s*cell\s*\(\s*ICG} $line] } {
      incr gates
    }
    regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line -> pin
    if { $timing_depth < 0 && $pin == "GCLK" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
      set timing_depth $depth
    }
    if { $timing_depth >= 0 && [regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line] } {
      incr removed
      continue
    }
    incr depth [expr { [regexp -all "\{" $line] - [regexp -all "\}" $line] }]
    if { $timing_depth >= 0 && $depth <= $timing_depth } {
      set timing_depth -1
    }
    lappend kept $line
  }
  if { $removed != $gates } {
    utl::error FLW 845 "[file tail $file]: $removed clock gate arc conditions removed for $gates clock gates"
  }

  set out [open $copy.new w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  file rename -force $copy.new $copy
  utl::info FLW 846 "[file tail $file]: the arc condition of $gates clock gates removed"
  return $copy
}

proc read_session_liberty { } {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      if { [string match *_SEQ_* [file tail $file]] } {
        set file [ungated_liberty $file]
      }
      read_liberty -corner $corner $file
    }
  }
}
