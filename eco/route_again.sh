#!/bin/sh
# After the top's repair round or a later kit-update round stopped: route it again in fresh sessions while each stop is a DRT-1231
# that listed a new net (eco/route_retry.tcl), at most ATTEMPTS times, from the round's database before
# detailed routing (eco/route_resume.tcl). Any other stop fails.
# usage: route_again.sh NETS PRE_DRT RESUME_ODB ATTEMPTS LOG_STEM command...
# The command runs eco/route_resume.tcl with ECO_START set to RESUME_ODB's name; RUN_LOG_NAME_STEM is
# appended to it, LOG_STEM_resumeN for attempt N.
set -u
nets=$1 pre=$2 resume=$3 attempts=$4 stem=$5
shift 5
listed=0
attempt=1
while [ "$attempt" -le "$attempts" ]; do
  now=$(cat "$nets" 2>/dev/null | wc -l)
  if [ "$now" -le "$listed" ]; then
    echo "route_again: the last stop listed no new net in $nets, so it was not DRT-1231 on an untouched net" >&2
    exit 1
  fi
  listed=$now
  if [ ! -s "$pre" ]; then
    echo "route_again: $pre, the round's database before detailed routing, is missing" >&2
    exit 1
  fi
  cp "$pre" "$resume" || exit 1
  echo "route_again: attempt $attempt with $listed listed nets"
  if "$@" "RUN_LOG_NAME_STEM=${stem}_resume$attempt"; then
    exit 0
  fi
  attempt=$((attempt + 1))
done
echo "route_again: still stopped after $attempts attempts" >&2
exit 1
