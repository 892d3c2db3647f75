# step NAME COMMAND...: runs the command with its output in build/steps/NAME.log and counts the result
mkdir -p build/steps
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/steps/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
}

summary() {
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
