#!/bin/sh
# tools/check_stage_log.sh LOG
# a layout stage fails when its constraints named an object that does not
# exist, or when the tool reported an error it went on from
log=$1
[ -f "$log" ] || { echo "check_stage_log: no log $log" >&2; exit 1; }
if grep -E "\[(WARNING|ERROR) STA-036[0-9]\]|\[WARNING STA-0471\]|^\[ERROR " "$log"; then
  echo "check_stage_log: $log names objects that do not exist, or holds an error" >&2
  exit 1
fi
