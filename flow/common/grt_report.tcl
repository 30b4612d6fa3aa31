# Global-route slack at each corner

foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    puts [format "grt: %s %s wns %.2f tns %.2f ps" $check $corner \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
}
