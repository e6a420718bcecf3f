# ============================================================================
# scan_chain_taps.awk
# Chain lengths and flop taps for the shift testbench
# ============================================================================

BEGIN {
  chains = 0
  flops  = 0
}

# Chain list
/^#/ || NF == 0 {
  next
}

$1 == "chain" {
  chain = $2
  if (chain != chains) {
    printf "scan_chain_taps: chain %s is out of order at line %d\n", chain, NR > "/dev/stderr"
    failed = 1
  }
  declared[chain] = $5
  listed[chain]   = 0
  chains++
  next
}

# Flops in shift order
{
  if (chains == 0 || $1 != listed[chain] + 1 || NF != 2) {
    printf "scan_chain_taps: unexpected line %d: %s\n", NR, $0 > "/dev/stderr"
    failed = 1
  }
  listed[chain]++
  taps[flops] = sprintf("  assign flop_qn[%d] = dut.\\%s .QN;", flops, $2)
  flops++
}

# Include file
END {
  for (chain = 0; chain < chains; chain++) {
    if (listed[chain] != declared[chain]) {
      printf "scan_chain_taps: chain %d lists %d flops, its header gives %d\n", \
        chain, listed[chain], declared[chain] > "/dev/stderr"
      failed = 1
    }
  }
  if (chains == 0 || flops == 0) {
    print "scan_chain_taps: no chains in the list" > "/dev/stderr"
    failed = 1
  }
  if (failed) {
    exit 1
  }

  printf "localparam int CHAIN_COUNT = %d;\n", chains
  printf "localparam int FLOP_COUNT  = %d;\n", flops
  line = "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
  for (chain = 0; chain < chains; chain++) {
    line = line (chain ? ", " : "") listed[chain]
  }
  print line "};"
  print ""
  print "wire flop_qn [FLOP_COUNT];"
  print ""
  for (flop = 0; flop < flops; flop++) {
    print taps[flop]
  }
}
