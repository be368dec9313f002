#!/bin/sh
# PARTS OF MAKE SIGNOFF
# run DIR PART NEEDS COMMAND...
#   runs COMMAND with its output in DIR/PART.log when each part named in NEEDS
#   (one word, names joined by commas, or - for none) passed, and writes
#   DIR/PART.status: exit status, start, end and minutes, or - and the reason.
#   It exits 0, so that the parts that wait for it run too.
# table DIR PART...
#   prints each part's status, the time since DIR/start was written and the
#   failed lines of each failed part's log, and exits 1 when a part failed or
#   did not run.
set -u

status_of() {
  cut -d' ' -f1 "$1/$2.status" 2>/dev/null
}

run() {
  dir=$1 part=$2 needs=$3
  shift 3
  [ "$needs" != - ] || needs=
  for need in $(echo "$needs" | tr ',' ' '); do
    if [ "$(status_of "$dir" "$need")" != 0 ]; then
      echo "- - - - $need did not pass" > "$dir/$part.status"
      echo "$(date +%T) $part not run: $need did not pass"
      return 0
    fi
  done
  start=$(date +%s)
  echo "$(date +%T) $part started: $*"
  "$@" > "$dir/$part.log" 2>&1
  status=$?
  minutes=$(( ($(date +%s) - start + 30) / 60 ))
  echo "$status $(date -d "@$start" +%T) $(date +%T) $minutes" > "$dir/$part.status"
  if [ "$status" = 0 ]; then result=passed; else result=FAILED; fi
  echo "$(date +%T) $part $result after $minutes min"
  return 0
}

table() {
  dir=$1
  shift
  failed=0
  echo
  echo "make signoff: the log of each part is $dir/PART.log"
  printf '%-15s %-8s %-9s %-9s %s\n' part result start end minutes
  for part in "$@"; do
    code=- start=- end=- minutes=- note="no status written"
    if [ -f "$dir/$part.status" ]; then
      read -r code start end minutes note < "$dir/$part.status"
    fi
    case $code in
      0) result=passed ;;
      -) result="not run" ;;
      *) result=FAILED ;;
    esac
    printf '%-15s %-8s %-9s %-9s %s\n' "$part" "$result" "$start" "$end" "$minutes${note:+ $note}"
    [ "$code" = 0 ] || failed=1
  done
  if [ -f "$dir/start" ]; then
    echo "make signoff: $(( ($(date +%s) - $(cat "$dir/start") + 30) / 60 )) min in all"
  fi
  # Make's error lines and the checks' FAIL lines of each part that failed
  for part in "$@"; do
    case $(status_of "$dir" "$part") in
      0 | - | "") ;;
      *)
        echo
        echo "$part failed:"
        grep -E '\*\*\*|FAIL' "$dir/$part.log" | tail -20
        ;;
    esac
  done
  return $failed
}

mode=$1
shift
case $mode in
  run) run "$@" ;;
  table) table "$@" ;;
  *) echo "usage: $0 run DIR PART NEEDS COMMAND... | table DIR PART..." >&2; exit 2 ;;
esac
