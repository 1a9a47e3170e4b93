#!/bin/sh
logs=$SIGNOFF_LOGS
rm -rf "$logs"
mkdir -p "$logs"
begin=$(date +%s)
echo "$(date +%T) layouts with $SIGNOFF_BUILD_THREADS threads, sign-off slots at -j $SIGNOFF_SLOT1_JOBS" \
  "and -j $SIGNOFF_SLOT2_JOBS, own checks with $SIGNOFF_CHECK_THREADS threads" > "$logs/schedule.log"

# STEP
# Output goes to the step's own log, and the verdict to a status file that the count reads.
# The status file is written whole and then renamed, so that a lane waiting on it never reads
# half of it.
step() {
  local release=$1 name=$2 threads=$3 log start seconds verdict
  shift 3
  mkdir -p "$logs/$release"
  log=$logs/$release/$name.log
  start=$(date +%s)
  echo "$(date +%T) start $release $name, $threads threads" >> "$logs/schedule.log"
  if "$@" > "$log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
  seconds=$(($(date +%s) - start))
  echo $verdict > "$logs/$release/$name.status.new"
  mv "$logs/$release/$name.status.new" "$logs/$release/$name.status"
  echo "$(date +%T) end $release $name, $verdict in $seconds s" >> "$logs/schedule.log"
  if [ $verdict = PASS ]; then
    echo "== release $release: $name PASS in $seconds s"
  else
    echo "== release $release: $name FAIL in $seconds s, see $log"
  fi
}

# A build passes only with the GDS and the abstract in the release's own results folder.
build() {
  $SIGNOFF_MAKE finish views ECO=$1 FLOW_THREADS=$SIGNOFF_BUILD_THREADS \
    && test -s $2/6_final.gds && test -s $2/views/kilauea_upt.lef
}

split() {
  label=${1%%:*}; results=${1##*:}; eco=$(echo $1 | cut -d: -f2)
}

# Waits for the release's layout and succeeds if it was built.
built() {
  while [ ! -e "$logs/$1/layout.status" ]; do
    sleep 1
  done
  [ "$(cat "$logs/$1/layout.status")" = PASS ]
}

# SIGN-OFF SLOT
# A slot takes each built release that no slot has claimed yet, in release order. The claim is
# a directory, because mkdir either makes it or fails, also when two slots try at once.
signoff_slot() {
  for release in $SIGNOFF_RELEASES; do
    split $release
    built $label || continue
    mkdir "$logs/$label/claimed" 2> /dev/null || continue
    step $label signoff-run $1 $SIGNOFF_MAKE signoff-run ECO=$eco SIGNOFF_JOBS=$1
  done
}

# OWN CHECKS
check_lane() {
  for release in $SIGNOFF_RELEASES; do
    split $release
    built $label || continue
    checks=$SIGNOFF_CHECKS
    case " $SPARE_RELEASES " in *" $label "*) checks="$checks spare-report";; esac
    for check in $checks; do
      step $label $check $SIGNOFF_CHECK_THREADS $SIGNOFF_MAKE $check ECO=$eco \
        SCAN_NETLIST=$results/6_final.v RESET_NETLIST=$results/6_final.v \
        CHECK_THREADS=$SIGNOFF_CHECK_THREADS GRAY_THREADS=$SIGNOFF_CHECK_THREADS
    done
  done
}

signoff_slot $SIGNOFF_SLOT1_JOBS &
slot_process=$!
check_lane &
check_process=$!

# LAYOUTS
# A later release is built on the layout before, so the builds run in order. Once the last is
# built, its threads go to the second sign-off slot.
for release in $SIGNOFF_RELEASES; do
  split $release
  step $label layout $SIGNOFF_BUILD_THREADS build "$eco" $results
done
signoff_slot $SIGNOFF_SLOT2_JOBS
wait $slot_process $check_process

# COUNT
# A layout counts only when it fails.
passed=$(cat "$logs"/*/*.status 2> /dev/null | grep -c PASS)
passed=$((passed - $(cat "$logs"/*/layout.status 2> /dev/null | grep -c PASS)))
failed=$(cat "$logs"/*/*.status 2> /dev/null | grep -c FAIL)
echo "$(date +%T) all steps done in $((($(date +%s) - begin) / 60)) min" >> "$logs/schedule.log"
echo "$passed passed, $failed failed"
test $failed -eq 0
