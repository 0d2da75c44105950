#!/bin/sh
awk '
  /^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL|R) / {
    flavour = $1
    sub(/.*_ASAP7_75t_/, "", flavour)
    count[flavour]++
    total++
  }
  END {
    for (flavour in count) printf "%s %d %.1f%%\n", flavour, count[flavour], 100 * count[flavour] / total
    # The SLVT share must stay at 35% or under.
    if (total == 0 || count["SL"] > 0.35 * total) {
      printf "SLVT share over 35%%\n"
    }
  }' "$1"
