# ============================================================================
# config_section.awk
# One section of the layout settings files, for a stage's stamp
# ============================================================================
# A section starts at a title line between two rule lines:
#
#   # ------------------------------------------------------------------------
#   # Power grid
#   # ------------------------------------------------------------------------
#
# and runs to the next title. Comments inside a section, the first one right
# after the closing rule included, belong to it.
#
#   awk -v want='Power grid' -f scripts/config_section.awk FILE...
#       prints the lines of that section in every file, in order.
#   awk -v check='TITLE|TITLE|...' -f scripts/config_section.awk FILE...
#       fails on a setting that lies in no section of that list, or before
#       the first title (only include lines and the files' own folders may
#       stand there).

FNR == 1 {
  section = ""
  title = ""
  rule = 0
}

/^# -+$/ {
  if (title != "") {
    section = title
  }
  title = ""
  rule = 1
  if (want != "" && section == want) {
    print
  }
  next
}

{
  title = (rule && /^# /) ? substr($0, 3) : ""
  rule = 0
}

want != "" && section == want {
  print
}

check != "" && !/^[ \t]*(#|$)/ && !/^[ \t]/ {
  if (section == "") {
    if (!/^include / && !/^[A-Z_]+_DIR[ \t]+:=/) {
      printf "config_section: %s:%d: setting before the first section: %s\n", FILENAME, FNR, $0
      bad++
    }
  } else if (("|" check "|") !~ ("\\|" section "\\|")) {
    printf "config_section: %s:%d: setting in section \"%s\", which no stage stamps: %s\n", \
      FILENAME, FNR, section, $0
    bad++
  }
}

END {
  if (check != "") {
    if (bad) {
      printf "config_section: FAIL, %d settings outside the stamped sections\n", bad
      exit 1
    }
    print "config_section: every setting lies in a stamped section"
  }
}
