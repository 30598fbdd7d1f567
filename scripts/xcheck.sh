#!/bin/bash
set -u

work=build/xcheck
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "xcheck: $tool not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done
if [ ! -f "$cells" ]; then
  echo "xcheck: no cell models at $cells"
  echo "XCHECK FAIL"
  exit 1
fi
mkdir -p $work

# the bench comes first so that its timescale carries into the rtl; the
# kit's models are a library, so only the clock gate is taken from them
if ! iverilog -g2005 -o $work/padl_xcheck.vvp -s padl_xcheck_tb \
    tests/xcheck/padl_xcheck_tb.v rtl/*.v sim/fakeregfile_128x64.v \
    -l "$cells" > $work/compile.log 2>&1; then
  grep -v "sorry: ifnone" $work/compile.log | head -20
  echo "XCHECK FAIL: the bench does not compile"
  exit 1
fi

vvp -n $work/padl_xcheck.vvp > $work/run.log 2>&1
status=$?
grep -v "finish called" $work/run.log | tail -12

if [ $status -ne 0 ] || grep -q "XCHECK FAIL" $work/run.log || ! grep -q "^XCHECK PASS" $work/run.log; then
  echo "xcheck: FAIL (exit status $status, log in $work/run.log)"
  exit 1
fi
echo "xcheck: PASS"
