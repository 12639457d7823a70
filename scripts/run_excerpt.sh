#!/bin/bash
# excerpt of a make signoff run and the make release run on its build, for runs/
# usage: run_excerpt.sh CLONE SIGNOFF_LOG RELEASE_LOG COMMIT RUN
set -e
clone=$1
signoff_log=$2
release_log=$3
commit=$4
run=$5
verdicts='^(signoff 1\.|PASS  |FAIL  |N/A   |SIGNOFF )'
# lines that name the tools stay in tools/ (tools/tool_names.txt lists the names)
checks='^(XCHECK|PASS|FAIL|SCAN SHIFT|OUTLINE|BENCH FIGURES|PORT SKEW|PORT ARCS|SHARED LEAF|ENDPOINTS|CLASS|FLOORPLAN|MEMORY GATES|MUTANTS|SURVIVED|FIGURE eco_|ECO CELLS|STEP|VIEWS|HANDOFF|  spare|FIGURE utilization|FIGURE slvt)'

echo "Run $run: make signoff SIGNOFF_RECORD=--record on a clean clone of commit $commit, then make release on the same build."
echo "Written by scripts/run_excerpt.sh from the run's logs: the verdict lines of both sign-off runs, the own checks, the five worst setup and hold endpoints of each revision and the hand-off views."
echo
grep -E "$verdicts" "$signoff_log" | cut -c1-400
grep -E '^figures:' "$signoff_log" | cut -c1-220
for part in own-checks eco-own-checks handoff-views; do
  echo
  echo "== $part"
  grep -E "$checks" "$clone/build/checks/$part.log" | grep -v -E '^(PASS|FAIL) \+test=' | grep -v -i -F -f <(grep -v '^#' "$(dirname "$0")/../tools/tool_names.txt") || true
  passed=$(grep -c -E '^PASS \+test=' "$clone/build/checks/$part.log" || true)
  failed=$(grep -c -E '^FAIL \+test=' "$clone/build/checks/$part.log" || true)
  echo "bench runs: $passed PASS lines, $failed FAIL lines (the FAIL lines are those of the failing cases, which must fail)"
done
for name in fatsia_cpe fatsia_cpe_eco; do
  echo
  echo "== worst endpoints of $name, from sign-off's path reports (every mode)"
  python3 "$(dirname "$0")/worst_paths.py" "$clone"/build/signoff/$name/timing/*/SS/setup.rpt --title "setup at SS"
  python3 "$(dirname "$0")/worst_paths.py" "$clone"/build/signoff/$name/timing/*/FF/hold.rpt --title "hold at FF"
done
echo
echo "== parts"
for part in own-checks eco-own-checks handoff-views; do
  echo "$part exit $(cat "$clone/build/checks/$part.rc")"
done
echo
echo "== make release"
grep -E "$verdicts" "$release_log" | cut -c1-400
