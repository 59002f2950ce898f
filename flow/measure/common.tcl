# Measurement limits and verdicts

set limits_file flow/measure/limits.tcl
if {[info exists ::env(MEASURE_LIMITS)]} { set limits_file $::env(MEASURE_LIMITS) }
source $limits_file
set measure_failures 0
set measure_figures 0

# Stop at once on an input that is not there
proc require {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "measure: FAIL, cannot read $what ($path)"
    exit 1
  }
  return $path
}

# Print one figure against its limit
# relation is "max" for a ceiling, "min" for a floor and "near" for a target
# with a tolerance of its own in the limits. A value that is not
# a number fails, so a figure that could not be read never passes.
proc judge {figure value unit relation key {note ""}} {
  global limit measure_failures measure_figures
  incr measure_figures
  if {![info exists limit($key)]} {
    puts "measure: $figure: FAIL, no limit $key"
    incr measure_failures
    return
  }
  set bound $limit($key)
  if {![string is double -strict $value]} {
    puts "measure: $figure: FAIL, no figure ($value)"
    incr measure_failures
    return
  }
  if {$relation eq "max"} {
    set ok [expr {$value <= $bound}]
    set rule "<= $bound"
  } elseif {$relation eq "min"} {
    set ok [expr {$value >= $bound}]
    set rule ">= $bound"
  } else {
    set tolerance $limit(${key}_tolerance)
    set ok [expr {abs($value - $bound) <= $tolerance}]
    set rule "$bound +/- $tolerance"
  }
  set text [format "%s %.2f %s, limit %s %s" $figure $value $unit $rule $unit]
  if {$note ne ""} { append text " ($note)" }
  if {$ok} {
    puts "measure: $text: PASS"
  } else {
    puts "measure: $text: FAIL"
    incr measure_failures
  }
}

# Record a figure that could not be measured
proc refuse {figure reason} {
  global measure_failures measure_figures
  incr measure_figures
  incr measure_failures
  puts "measure: $figure: FAIL, $reason"
}

# Close with the count and a nonzero exit on any miss
proc finish {name} {
  global measure_failures measure_figures
  if {$measure_figures == 0} {
    puts "measure: $name: FAIL, no figure was measured"
    exit 1
  }
  puts "measure: $name: $measure_figures figures, $measure_failures failed"
  if {$measure_failures > 0} { exit 1 }
}

# Read the standard cells of one corner, and the SRAMs' typical views
proc read_corner_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {R L SL} {
    foreach group [list INVBUF_${vt}VT SIMPLE_${vt}VT AO_${vt}VT OA_${vt}VT SEQ_${vt}VT] {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${suffix}_nldm_2*.lib*] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
