#!/bin/sh
# usage: tools/lockstep_mutants.sh WORK_DIR SOURCE_DIR RUNS_FILE FAULTS_FILE [PATCH...]
# Every line of FAULTS_FILE is the plusargs of one lockstep run with a +fault
# on the unchanged sources, and every PATCH is applied to a copy of
# SOURCE_DIR and tried on the runs of RUNS_FILE in turn. Each must end in a
# LOCKSTEP FAIL (naming the faulted port, for a fault). A patch that does not
# apply, or a run that fails in any other way, is no kill.
set -u
work=${1:?work folder}
source=${2:?source folder}
runs=${3:?runs file}
faults=${4:?faults file}
shift 4
[ -f "$runs" ] || { echo "no runs file $runs"; exit 1; }
[ -f "$faults" ] || { echo "no faults file $faults"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

survivors=0
count=0

# tries the runs of a list in turn until one ends in a mismatch of the port
# pattern; prints the deciding line
kill_with() {
  list=$1
  copy=$2
  folder=$3
  port=$4
  index=0
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    index=$((index + 1))
    echo "$plusargs" > "$folder/run$index.txt"
    tools/lockstep.sh "$folder/run$index" "$copy" "$folder/run$index.txt" < /dev/null > "$folder/run$index.out" 2>&1
    line=$(grep -m 1 '^\(PASS\|FAIL\) ' "$folder/run$index.out")
    if echo "$line" | grep -q -E "LOCKSTEP FAIL [^:]*: ($port) differs"; then
      echo "$line"
      return 0
    fi
    if echo "$line" | grep -q '^FAIL'; then
      echo "$line"
      return 2
    fi
  done < "$list"
  return 1
}

report() {
  status=$1
  label=$2
  line=$3
  count=$((count + 1))
  case $status in
    0) printf 'KILLED   %-34s %s\n' "$label" "$(echo "$line" | sed 's/^FAIL *//')" ;;
    1) printf 'SURVIVED %-34s every run passed\n' "$label"; survivors=$((survivors + 1)) ;;
    *) printf 'BROKEN   %-34s %s\n' "$label" "$line"; survivors=$((survivors + 1)) ;;
  esac
}

# injected faults
index=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  index=$((index + 1))
  port=$(echo "$plusargs" | sed -n 's/^.*+fault=\([^ ]*\).*$/\1/p')
  [ -n "$port" ] || { echo "no +fault in line $index of $faults"; exit 1; }
  folder="$work/fault$index"
  mkdir -p "$folder"
  echo "$plusargs" > "$folder/list.txt"
  line=$(kill_with "$folder/list.txt" "$source" "$folder" "$port" < /dev/null)
  report $? "fault $port" "$line"
done < "$faults"

# mutants of the low-power part
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  folder="$work/$name"
  mkdir -p "$folder/src"
  cp -r "$source/rtl" "$source/tb" "$folder/src/"
  if ! patch -p1 -F0 -s --no-backup-if-mismatch -d "$folder/src" < "$patch" > "$folder/patch.log" 2>&1; then
    report 2 "$name" "does not apply: $(head -1 "$folder/patch.log")"
    continue
  fi
  line=$(kill_with "$runs" "$folder/src" "$folder" '[a-z_]+' < /dev/null)
  report $? "$name" "$line"
done

if [ "$count" -eq 0 ]; then
  echo "no faults or mutants"
  exit 1
fi
echo "$((count - survivors)) of $count faults and mutants killed"
[ "$survivors" -eq 0 ]
