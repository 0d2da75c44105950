#!/bin/sh
# usage: vt_share.sh NETLIST [LIMIT_PCT]
netlist="$1"
limit="${2:-35}"
if [ ! -r "$netlist" ]; then
  echo "vt_share: cannot read netlist '$netlist'" >&2
  exit 2
fi

# Fill, decap and tap cells carry no logic and are left out of the count.
awk -v limit="$limit" '
  /^ *[A-Za-z0-9]+_ASAP7_75t_(L|SL|R) / {
    if ($1 ~ /^(FILLER|DECAP|TAPCELL)/) next
    flavour = $1
    sub(/.*_ASAP7_75t_/, "", flavour)
    count[flavour]++
    total++
  }
  END {
    if (total == 0) {
      print "vt_share: no standard cells found"
      exit 1
    }
    for (flavour in count) printf "%s %d %.1f%%\n", flavour, count[flavour], 100 * count[flavour] / total
    share = 100 * count["SL"] / total
    if (share > limit) {
      printf "SLVT share %.1f%% of %d cells is over the limit of %g%%: FAIL\n", share, total, limit
      exit 1
    }
    printf "SLVT share %.1f%% of %d cells is within the limit of %g%%: pass\n", share, total, limit
  }' "$netlist"
