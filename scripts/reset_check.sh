#!/usr/bin/env bash
# Four-state reset check
#
# Usage: scripts/reset_check.sh [PATCH]
# PATCH is applied to a copy of rtl/ before the run (tests/cases holds one
# that must make the check fail). RESET_CHECK_OUT names the build folder.
# RESET_CHECK_SOURCE names the folder whose rtl/, designs/ and tests/ are
# read, the project's own by default and an ECO's patched copy otherwise.
set -euo pipefail

cd "$(dirname "$0")/.."
out="${RESET_CHECK_OUT:-build/reset_check}"
source="${RESET_CHECK_SOURCE:-.}"
patch_file="${1:-}"

# Find the kit's cell models
if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "reset_check: FLOW_HOME is not set, so the cell models cannot be found"
  echo "reset_check: FAIL"
  exit 1
fi
cells="${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [[ ! -f "${cells}" ]]; then
  echo "reset_check: missing ${cells}"
  echo "reset_check: FAIL"
  exit 1
fi

# Find the sources
design="${source}/designs/sortie_sb.json"
bench="${source}/tests/reset_check_tb.sv"
for file in "${source}/rtl" "${design}" "${bench}"; do
  if [[ ! -e "${file}" ]]; then
    echo "reset_check: missing ${file}"
    echo "reset_check: FAIL"
    exit 1
  fi
done
echo "reset_check: reading ${source}"

# Copy the RTL and apply the patch
rm -rf "${out}"
mkdir -p "${out}/source"
cp -r "${source}/rtl" "${out}/source/rtl"
if [[ -n "${patch_file}" ]]; then
  echo "reset_check: applying ${patch_file}"
  if ! patch --quiet -p1 -d "${out}/source" < "${patch_file}"; then
    echo "reset_check: FAIL (the patch does not apply)"
    exit 1
  fi
fi

# List the top's RTL as the design description gives it
# An ECO's description names its files inside the copy, so the copy's
# folder is taken off the front.
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "${design}")
sources=()
for file in "${files[@]}"; do
  sources+=("${out}/source/${file#"${source}/"}")
done

# Compile with Icarus
# Icarus cannot run concurrent assertions, so it is told to skip them.
echo "reset_check: compiling sortie_sb with Icarus"
if ! iverilog -g2012 -gsupported-assertions -o "${out}/reset_check.vvp" -s reset_check_tb \
    "${sources[@]}" "${out}/source/rtl/models/fakeregfile_128x64.v" "${cells}" \
    "${bench}" > "${out}/compile.log" 2>&1; then
  grep -v "sorry: \|warning: " "${out}/compile.log" || true
  echo "reset_check: FAIL (compile, see ${out}/compile.log)"
  exit 1
fi

# Run from the unknown state through both resets
echo "reset_check: simulating"
vvp -n "${out}/reset_check.vvp" > "${out}/run.log" 2>&1 || true
grep "PROGRESS\|ERROR" "${out}/run.log" || true
if grep -q "^RESET CHECK PASS$" "${out}/run.log"; then
  echo "reset_check: PASS"
  exit 0
fi
echo "reset_check: FAIL (see ${out}/run.log)"
exit 1
