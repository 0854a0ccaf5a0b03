#!/bin/bash
# Runs a command once one of the timing slots is free: sta_slot.sh SLOTS_FILE COMMAND...
# SLOTS_FILE holds the number of slots and may change while commands wait. Without the file the
# command runs at once.
slots_file=$1
shift
if [ ! -e "$slots_file" ]; then
  exec "$@"
fi
while true; do
  count=$(cat "$slots_file")
  for ((slot = 0; slot < count; slot++)); do
    exec {lock}>"$slots_file.$slot.lock"
    if flock -n "$lock"; then
      "$@"
      status=$?
      exit $status
    fi
    exec {lock}>&-
  done
  sleep 5
done
