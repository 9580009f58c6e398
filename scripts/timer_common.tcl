proc fail_run {text} {
  puts "FAIL run: the check could not run: $text"
  puts "FAILED: 1 failures"
  exit 1
}

set failures 0
proc check {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

# a report as text; an error of the command ends the text
proc report_text {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\nError: $message"
  }
  return $text
}

# worst and total slack, setup and hold
proc figure {command pattern} {
  set text [report_text $command]
  if {![regexp $pattern $text -> value]} {
    fail_run "no figure in the output of $command: $text"
  }
  return $value
}
proc slack_figures {} {
  set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
  return [list \
    [figure {report_worst_slack -max -digits 2} "worst slack max $number"] \
    [figure {report_tns -max -digits 2} "tns max $number"] \
    [figure {report_worst_slack -min -digits 2} "worst slack min $number"] \
    [figure {report_tns -min -digits 2} "tns min $number"]]
}
