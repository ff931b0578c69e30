#!/bin/sh
# make's shell for every recipe line (Makefile, SHELL). The line runs in /bin/sh as before, and its wall
# time goes to $BUILD/step_times.log beside the target that it builds (STEP_TARGET, which the Makefile
# exports), so that a build records how long each step took. $(shell ...) calls have no target and
# are not logged.
if [ -z "${STEP_TARGET:-}" ]; then
  exec /bin/sh "$@"
fi
start=$(date +%s)
/bin/sh "$@"
status=$?
end=$(date +%s)
log=${BUILD:-build}/step_times.log
if mkdir -p "$(dirname "$log")" 2>/dev/null; then
  printf '%s\t%s\t%s\t%s\n' "$(date -u -d "@$start" +%Y-%m-%dT%H:%M:%SZ)" "$STEP_TARGET" $((end - start)) $status >> "$log"
fi
exit $status
