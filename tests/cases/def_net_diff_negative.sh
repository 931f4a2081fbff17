#!/usr/bin/env bash
# ==============================================================================
# def_net_diff_negative.sh  The clock-hold judgement of scripts/def_net_diff.py
# on small DEF files with known faults
# ==============================================================================

# Two DEF files of one block: the change adds cell u_new on net n_new; the
# clock net clk_leaf keeps its connections but its wiring moves (a rewired
# clock net), and the signal net n_far keeps its wiring. The judgement must
# fail on that pair, pass once the route's release list names clk_leaf, pass
# on a pair whose clock wiring is unchanged, and stop (exit 2) on a file
# without a NETS section.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
script="$(dirname "$0")/../../scripts/def_net_diff.py"

write_def() {  # FILE CLOCK_Y COMPONENTS_EXTRA NETS_EXTRA
  cat > "$1" <<DEF
VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS $((2 + $3)) ;
    - u_a BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_b DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
$( [ "$3" -eq 1 ] && echo "    - u_new BUFx2_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;" )
END COMPONENTS
NETS $((2 + $3)) ;
    - clk_leaf ( u_a Y ) ( u_b CLK ) + USE CLOCK
      + ROUTED M4 ( 10000 $2 ) ( 50000 * ) ;
    - n_far ( u_b QN ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 50000 60000 ) ( 10000 * ) ;
$( [ "$3" -eq 1 ] && printf '%s\n%s\n' "    - n_new ( u_new A ) ( u_a Y ) + USE SIGNAL" "      + ROUTED M2 ( 12000 10000 ) ( 11000 * ) ;" )
END NETS
END DESIGN
DEF
}

write_def "$work/before.def" 11000 0
write_def "$work/rewired.def" 11200 1
write_def "$work/held.def" 11000 1
echo "# no release" > "$work/none.txt"
echo "release clk_leaf: violation type: Short" > "$work/released.txt"

status=0
expect() {  # WANT DESCRIPTION ARGS...
  local want=$1 what=$2
  shift 2
  python3 "$script" "$@" > "$work/out.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "ok    $what (exit $got)"
  else
    echo "FAIL  $what: exit $got, expected $want"
    cat "$work/out.txt"
    status=1
  fi
}

expect 1 "rewired clock net without a release fails" "$work/before.def" "$work/rewired.def" --clock-held "$work/none.txt"
grep -q "^FAIL  clock hold: 1 clock nets .* clk_leaf" "$work/out.txt" || { echo "FAIL  no FAIL line naming clk_leaf"; status=1; }
expect 0 "rewired clock net with its release passes" "$work/before.def" "$work/rewired.def" --clock-held "$work/released.txt"
expect 0 "held clock wiring passes" "$work/before.def" "$work/held.def" --clock-held "$work/none.txt"
grep -q "^PASS  clock hold" "$work/out.txt" || { echo "FAIL  no PASS line"; status=1; }
sed '/^NETS/,/^END NETS/d' "$work/before.def" > "$work/nonets.def"
expect 2 "a file without a NETS section stops the script" "$work/nonets.def" "$work/held.def" --clock-held "$work/none.txt"
exit $status
