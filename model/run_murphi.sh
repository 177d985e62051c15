#!/bin/sh
# Check one Murphi model: run_murphi.sh MODEL.m pass|fail [CONSTANT=value]
set -eu

model=$1
expect=$2
override=${3:-}
build=build/model
threads=4

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$build"

# a constant override makes a variant of the model that must fail
name=$(basename "$model" .m)
source=$model
if [ -n "$override" ]; then
  constant=${override%%=*}
  value=${override#*=}
  name=${name}_$(echo "$constant" | tr 'A-Z' 'a-z')
  sed "s/^\(  $constant: \)[a-z0-9]*;/\1$value;/" "$model" > "$build/$name.m"
  if ! grep -q "^  $constant: $value;" "$build/$name.m"; then
    echo "model: no constant $constant in $model" >&2
    exit 1
  fi
  source=$build/$name.m
fi

rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
"$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | awk '{print $1}')

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model $name: no error, $states states, $seconds s"
    exit 0
  fi
  echo "model $name: FAILED, see $build/$name.log" >&2
  grep -E 'failed|error|Rule ' "$build/$name.log" | grep -v 'rules fired' | head -40 >&2
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$build/$name.log"; then
  reason=$(grep -A3 'error trace for the error' "$build/$name.log" | grep -v -e 'error trace' -e '^[[:space:]]*$' | head -1 | sed 's/^[[:space:]]*//')
  echo "model $name: fails as it must ($reason), $seconds s"
  exit 0
fi
echo "model $name: the variant $override passed, so the check it targets is not working" >&2
exit 1
