# Reporting and input reading of the checks

# The check sets check_name before it sources this file, and say and stop begin their lines with it.
set passed 0
set failed 0
set skipped 0

proc say {text} {
  puts "$::check_name: $text"
  flush stdout
}

proc pass {text} {
  incr ::passed
  puts "  ok    $text"
}

proc fail {text} {
  incr ::failed
  puts "  FAIL  $text"
}

proc skip {text} {
  incr ::skipped
  puts "  SKIP  $text"
}

proc stop {text} {
  puts "$::check_name: ERROR: $text"
  puts "$::check_name: the check can't run, so it fails"
  exit 2
}

proc number {what value} {
  if {![string is double -strict $value]} {
    stop "targets: $what '$value' is not a number"
  }
  return $value
}

# Stop on a key that a section does not allow, or on a required key that it lacks
proc check_keys {section rule allowed {required {}}} {
  foreach key [dict keys $rule] {
    if {$key ni $allowed} {
      stop "targets: unknown key '$key' in section '$section' (allowed: $allowed)"
    }
  }
  foreach key $required {
    if {![dict exists $rule $key]} {
      stop "targets: missing key '$key' in section '$section'"
    }
  }
}

# Read a targets file without its comment lines, and stop on an unknown or missing section
proc read_targets {path sections required} {
  say "targets $path"
  set handle [open $path]
  set text ""
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*#} $line]} {
      append text $line "\n"
    }
  }
  close $handle
  if {[catch {dict size $text}]} {
    stop "targets: not a list of sections and values"
  }
  foreach key [dict keys $text] {
    if {$key ni $sections} {
      stop "targets: unknown section '$key'"
    }
  }
  foreach key $required {
    if {![dict exists $text $key]} {
      stop "targets: missing section '$key'"
    }
  }
  return $text
}

# Read a DEF after the LEFs that an environment variable lists
proc read_def_design {design lefs_variable} {
  foreach lef $::env($lefs_variable) {
    if {![file readable $lef]} {
      stop "$lefs_variable: no such file: $lef"
    }
    if {[catch {read_lef $lef} message]} {
      stop "can't read $lef: $message"
    }
  }
  if {[catch {read_def $design} message]} {
    stop "can't read $design: $message"
  }
}
