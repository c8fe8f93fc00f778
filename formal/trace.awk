# ---------------------------------------------------------------------------
# trace.awk : one line per step from a Murphi counterexample
# ---------------------------------------------------------------------------

# Set none to the input value, or a pattern of the values, that means no
# request (WORDS in bank_rmw.m).

/^The following is the error trace/ { inside = 1; want_error = 1; next }
/liveness property .* violated/     { inside = 1; print "error: " $0; next }
/^End of the error trace/           { flush(); inside = 0; next }
!inside                             { next }

want_error && NF > 0 {
  sub(/^[ \t]+/, "")
  sub(/Assertion failed: [^ ]+: /, "assertion failed: ")
  print "error: " $0
  want_error = 0
  next
}

/ fired\.$/ {
  flush()
  rule = $0
  sub(/ fired\.$/, "", rule)
  sub(/^Rule /, "", rule)
  n = split(rule, part, ", ")
  rule = part[1]
  inputs = ""
  for (i = 2; i <= n; i++) {
    if (part[i] ~ /: false$/) continue
    if (none != "" && part[i] ~ (": " none "$")) continue
    inputs = inputs " " part[i]
  }
  changes = ""
  step_open = 1
  next
}

/^----------$/ { flush(); next }

step_open && /:/ && !/:Undefined$/ {
  changes = changes " " $0
}

function flush() {
  if (!step_open) return
  printf "%-3d %s%s |%s\n", step, rule, inputs, changes
  step++
  step_open = 0
}
