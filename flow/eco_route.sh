#!/usr/bin/env bash
# ==============================================================================
# eco_route.sh  Sessions of a late change's detailed route (flow/eco_lroute.tcl)
# ==============================================================================
#
# Usage: flow/eco_route.sh FLOW_OUT FLOW_LIB REVISION THREADS ROUTE_IN ROUTE_OUT LOG ACCESS
#
# Runs flow/eco_lroute.tcl on FLOW_OUT/ROUTE_IN until it writes ROUTE_OUT:
#   - exit 4: the attempt routed to 0 violations and wrote its database; the
#     check session (ECO_CHECK=1) runs next on it;
#   - exit 0: the check found nothing, and ROUTE_OUT is written;
#   - exit 3: the attempt or its check released held nets named by markers
#     and left the database for the next attempt, which runs next
#     (ECO_ATTEMPT);
#   - otherwise, where the router stopped with DRT-1231 on pins without an
#     access point, those pins' nets lose their wires (the file ACCESS) and
#     the route starts again from ROUTE_IN, at most three times.
# Each session's log is LOG_N.log. Any other failure stops with exit 1.
set -u
[ $# -eq 8 ] || { echo "usage: eco_route.sh FLOW_OUT FLOW_LIB REVISION THREADS ROUTE_IN ROUTE_OUT LOG ACCESS"; exit 1; }
out=$1 lib=$2 revision=$3 threads=$4 route_in=$5 route_out=$6 log=$7 access=$8
attempt=1
check=0
restarts=0
for session in $(seq 1 32); do
  FLOW_OUT=$out FLOW_LIB=$lib ECO_REVISION=$revision ECO_ROUTE_IN=$route_in ECO_ROUTE_OUT=$route_out \
    ECO_ACCESS=$access ECO_ATTEMPT=$attempt ECO_CHECK=$check \
    openroad -threads "$threads" -no_init -no_splash -exit flow/eco_lroute.tcl > "${log}_$session.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ $check -eq 1 ]; then
    exit 0
  elif [ $status -eq 4 ] && [ $check -eq 0 ]; then
    check=1
    continue
  elif [ $status -eq 3 ]; then
    attempt=$((attempt + 1))
    check=0
    continue
  elif [ $status -eq 0 ] || [ $status -eq 4 ]; then
    echo "ECO route: exit $status out of turn in session $session"
    exit 1
  fi
  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "${log}_$session.log" > "$access.new"
  if [ ! -s "$access.new" ] || [ $restarts -ge 3 ]; then
    tail -30 "${log}_$session.log"
    [ -s "$access.new" ] && echo "ECO route: DRT-1231 after three restarts"
    exit 1
  fi
  cat "$access.new" >> "$access"
  restarts=$((restarts + 1))
  attempt=1
  check=0
done
echo "ECO route: no result after 32 sessions"
exit 1
