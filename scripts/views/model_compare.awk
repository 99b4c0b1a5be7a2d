#!/usr/bin/awk -f
# ===========================================================================
# model_compare.awk : a timing model's port paths against the flat block
# ===========================================================================
#
# Usage: model_compare.awk -v corner=CORNER FLAT_LOG MODEL_LOG
#
# Both logs come from model_compare.tcl: "probe PORT in|out max|min SLACK"
# without derates, "probe_derated PORT in|out max|min SLACK" with the block's own derates
# (flat) or the top's 5% on the model's arcs (model), and from the flat
# log "macro_port_paths inputs|outputs COUNT". Slack is in ps under zero
# port delay, so a setup slack of P - s gives the setup arc or
# clock-to-output s, and a hold slack of -h the hold arc h.
#
# Fails, after printing the table, when
#   - an input's setup or hold slack differs from the flat block's by more
#     than 0.5 ps,
#   - an output's setup slack of the model exceeds the flat block's by more
#     than 0.5 ps (the model would be optimistic for setup),
#   - a port path starts or ends at a macro (the top would need the macros'
#     margin, which the notes do not give), or
#   - a line is missing or cannot be read.

FNR == 1 { file++ }

$1 == "probe" || $1 == "probe_derated" {
  if (NF != 5 || ($3 != "in" && $3 != "out") || ($4 != "max" && $4 != "min") || $5 !~ /^-?[0-9]+(\.[0-9]+)?$/) {
    print "unread line: " $0
    bad = 1
    next
  }
  key = $2 " " $4
  if (!(($2) in order_seen)) { order_seen[$2] = 1; ports[++count] = $2 }
  if (($2 in direction_of) && direction_of[$2] != $3) { print "direction of " $2 " differs"; bad = 1 }
  direction_of[$2] = $3
  slack[file, $1, key] = $5
  seen[file, $1, key] = 1
  next
}
file == 1 && $1 == "macro_port_paths" {
  macro[$2] = $3
  next
}
/^(probe|macro)/ { print "unread line: " $0; bad = 1 }

END {
  if (file != 2) { print "two logs needed"; exit 1 }
  if (!("inputs" in macro) || !("outputs" in macro)) { print "macro port path count missing"; exit 1 }
  if (count == 0) { print "no probes read"; exit 1 }
  printf "%-14s %-4s %-6s %9s %9s %8s   %9s %9s %8s\n", "port", "dir", "check", "flat", "model", "diff", "flat+der", "model+der", "diff"
  for (i = 1; i <= count; i++) {
    port = ports[i]
    for (s = 1; s <= 2; s++) {
      side = (s == 1) ? "max" : "min"
      key = port " " side
      for (f = 1; f <= 2; f++) {
        if (!seen[f, "probe", key] || !seen[f, "probe_derated", key]) {
          print "missing " key " in log " f
          exit 1
        }
      }
      flat  = slack[1, "probe", key];         model  = slack[2, "probe", key]
      flatd = slack[1, "probe_derated", key]; modeld = slack[2, "probe_derated", key]
      direction = direction_of[port]
      check = (side == "max") ? "setup" : "hold"
      printf "%-14s %-4s %-6s %9.2f %9.2f %8.2f   %9.2f %9.2f %8.2f\n", port, direction, check, flat, model, model - flat, flatd, modeld, modeld - flatd
      difference = model - flat
      derated = modeld - flatd
      group = ((port ~ /^reg_/) ? "cfg_clk " : "clk ") direction " " check
      if (direction == "in" && (difference > 0.5 || difference < -0.5)) failed++
      if (direction == "out" && side == "max" && difference > 0.5) failed++
      # Positive figures are optimism of the model: more slack than the
      # flat block has.
      if (!(group in most) || difference > most[group]) { most[group] = difference; most_port[group] = port }
      if (!(group in least) || difference < least[group]) least[group] = difference
      if (!(group in most_derated) || derated > most_derated[group]) { most_derated[group] = derated; derated_port[group] = port }
      ports_in[group]++
    }
  }
  split("clk in setup,clk in hold,clk out setup,clk out hold,cfg_clk in setup,cfg_clk in hold,cfg_clk out setup,cfg_clk out hold", groups, ",")
  for (g = 1; g <= 8; g++) {
    group = groups[g]
    if (!(group in most)) { print "no " group " probes"; exit 1 }
    printf "summary %s %-17s %3d ports  model - flat %8.2f to %8.2f ps (most at %s)  derated %8.2f ps (most at %s)\n", \
      corner, group, ports_in[group], least[group], most[group], most_port[group], most_derated[group], derated_port[group]
  }
  printf "summary %s macro port paths: %d from inputs, %d to outputs\n", corner, macro["inputs"], macro["outputs"]
  if (macro["inputs"] + macro["outputs"] > 0) failed++
  exit (failed > 0 || bad)
}
