# ============================================================================
# rx_latency.awk
# Ranges of the RX latency figures over runs
# ============================================================================

# Logs are named CASE_SEED_SETTLE.log. Each figure line holds the lowest and
# highest value of its run, and figures in ps are also given in clock periods.

/^rx latency: period / {
  period[FILENAME] = $4
}

/^rx latency: figure / {
  run = FILENAME
  sub(/.*\//, "", run)
  sub(/\.log$/, "", run)
  name = $4
  if (!(name in low)) {
    order[figures++] = name
    low[name]  = $5
    high[name] = $6
    low_run[name]  = run
    high_run[name] = run
    low_period[name]  = period[FILENAME]
    high_period[name] = period[FILENAME]
  }
  if ($5 < low[name]) {
    low[name]        = $5
    low_run[name]    = run
    low_period[name] = period[FILENAME]
  }
  if ($6 > high[name]) {
    high[name]        = $6
    high_run[name]    = run
    high_period[name] = period[FILENAME]
  }
}

/^rx latency: markers (used|ignored) at/ {
  kind = $4
  for (i = 6; i <= NF; i++)
    if ($i ~ /^[0-9]+$/)
      gaps[kind, $i] = 1
}

function show(value, run_period, name) {
  if (name ~ /_ps/ && run_period > 0)
    return sprintf("%d (%.2f)", value, value / run_period)
  return value
}

END {
  if (figures == 0) {
    print "rx-latency: no figures in the logs"
    exit 1
  }
  printf "%-24s %-16s %-28s %-16s %s\n", "figure", "min", "run", "max", "run"
  for (f = 0; f < figures; f++) {
    name = order[f]
    printf "%-24s %-16s %-28s %-16s %s\n", name,
           show(low[name], low_period[name], name), low_run[name],
           show(high[name], high_period[name], name), high_run[name]
  }
  for (kind_index = 0; kind_index < 2; kind_index++) {
    kind = kind_index ? "ignored" : "used"
    line = ""
    for (gap = 0; gap < 256; gap++)
      if ((kind, gap) in gaps)
        line = line " " gap
    printf "markers %s at:%s words after the write\n", kind, (line == "" ? " none" : line)
  }
}
