# Hold repair on sign-off's parasitics: pad only the ends under the margin
set ::final_hold_args {-hold_missed_only}
