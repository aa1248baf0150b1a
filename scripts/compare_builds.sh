#!/bin/sh
# usage: scripts/compare_builds.sh BUILD_A BUILD_B
# each level's stage outputs of two build folders, in flow order, byte for byte (SPEF without its date line)
# stops at nothing, so every stage is listed, and fails where any output differs or is missing
a=$1
b=$2
[ -d "$a" ] && [ -d "$b" ] || { echo "compare_builds: FAIL missing build folder"; exit 1; }
status=0
for level in track_group track_formatter; do
  first=
  for file in synth.v floorplan.odb place.odb cts.odb grt.odb route.odb eco.odb fix.odb post.odb final.odb final.def \
    final.v final.gds final.slow.spef final.typ.spef final.fast.spef \
    abstract/$level.lef abstract/$level.slow.lib abstract/$level.typ.lib abstract/$level.fast.lib \
    abstract/$level.slow.latency abstract/$level.typ.latency abstract/$level.fast.latency; do
    if [ ! -f "$a/$level/$file" ] && [ ! -f "$b/$level/$file" ]; then
      continue
    fi
    if [ ! -f "$a/$level/$file" ] || [ ! -f "$b/$level/$file" ]; then
      verdict=missing
    else
      case $file in
        *.spef) sum_a=$(grep -v '^\*DATE' "$a/$level/$file" | sha256sum); sum_b=$(grep -v '^\*DATE' "$b/$level/$file" | sha256sum) ;;
        *) sum_a=$(sha256sum < "$a/$level/$file"); sum_b=$(sha256sum < "$b/$level/$file") ;;
      esac
      [ "$sum_a" = "$sum_b" ] && verdict=same || verdict=differs
    fi
    printf '%-16s %-28s %s\n' $level $file $verdict
    if [ $verdict != same ]; then
      status=1
      [ -n "$first" ] || first=$file
    fi
  done
  [ -n "$first" ] && echo "compare_builds: $level first differs at $first"
done
[ $status = 0 ] && echo "compare_builds: PASS every stage output identical" || echo "compare_builds: FAIL"
exit $status
