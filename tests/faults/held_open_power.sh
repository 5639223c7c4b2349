#!/bin/bash
# Power goal with the memory clock gates held open
#
# usage: tests/faults/held_open_power.sh LEVEL CONFIG [VARIANT]
#   LEVEL    hhd_slice (the eight write gates) or hhd_rollup (the four memory gates)
#   CONFIG   a sign-off configuration, signoff/CONFIG.toml (hhd_slice, hhd_slice_1250, ...)
#   VARIANT  its variant, given to the sign-off command as -D variant=VARIANT (eco, metal)
# environment:
#   SOURCE_BUILD   build folder that holds the routed level (default: this checkout's build)
#   HELD_OPEN_DIR  where the clone goes (default $TMPDIR/held_open or /tmp/held_open)
#   PATTERN        gate pattern instead of the level's own
#   CONTROL=1      the same run without the edit, whose power goal should pass
#   THREADS        cores for the layout tool and the sign-off command (default 4)
#
# As in run r13: a clone of this checkout's commit whose build folder holds only the files that
# the configuration's [files] names (synthesis netlist, DEF, GDS), copied from SOURCE_BUILD; the
# DEF's gates held open by tests/faults/hold_gates_open.py, which fails unless every edited net
# extracts connected; then signoff run CONFIG --only power,goals. It passes when the power goal
# fails with the gates held open (or passes in a CONTROL run), and prints the power either way.

set -o pipefail
say() { echo "held_open_power: $*"; }
fail() { echo "held_open_power: FAIL, $*"; exit 1; }

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: held_open_power.sh LEVEL CONFIG [VARIANT]"
level=$1 config=$2 variant=${3:-}
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel) || fail "not in a checkout"
case $level in
  hhd_slice) pattern='^g_way\[[0-7]\]\.u_way\.u_ram\.u_write_gate\.u_icg$' ;;
  hhd_rollup) pattern='^u_(bl[01]|cb[01])\.u_gate\.u_icg$' ;;
  *) fail "level $level has no memory clock gates to hold open (hhd_slice or hhd_rollup)" ;;
esac
pattern=${PATTERN:-$pattern}
threads=${THREADS:-4}
source_build=$(realpath -e "${SOURCE_BUILD:-$root/build}") || fail "no build folder ${SOURCE_BUILD:-$root/build}"
[ -f "$root/signoff/$config.toml" ] || fail "no configuration signoff/$config.toml in $root"
commit=$(git -C "$root" rev-parse HEAD) || exit 1
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no)" ]; then
  say "note: $root has uncommitted changes, which the clone of $commit leaves out"
fi
name=held-open-$config${variant:+-$variant}
[ "${CONTROL:-0}" = 1 ] && name=unedited-$config${variant:+-$variant}
work=${HELD_OPEN_DIR:-${TMPDIR:-/tmp}/held_open}/$name
clone=$work/checkout

say "$name: clone of $commit in $clone, layout from $source_build"
rm -rf "$work" && mkdir -p "$work" || exit 1
git clone --quiet --no-checkout "$root" "$clone" && git -C "$clone" checkout --quiet --detach "$commit" || \
  fail "could not clone $root at $commit"
[ -f "$clone/signoff/$config.toml" ] || fail "signoff/$config.toml is not committed at $commit"

# The files that the configuration reads from the build folder, through its includes
files=$(python3 - "$clone" "$config" "$variant" <<'EOF'
import os, re, sys, tomllib
root, config, variant = sys.argv[1:4]
def load(path):
    with open(os.path.join(root, path), "rb") as handle:
        return tomllib.load(handle)
top = load(f"signoff/{config}.toml")
values = dict(top.get("vars", {}))
if variant:
    values["variant"] = variant
files = {}
def visit(path, data):
    for key, value in data.get("vars", {}).items():
        values.setdefault(key, value)
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        name = re.sub(r"\$\{?(\w+)\}?", lambda m: str(values[m.group(1)]), include)
        visit(name, load(name))
    for key, value in data.get("files", {}).items():
        if files.get(key, value) != value:
            sys.exit(f"files.{key} is both {files[key]} and {value}")
        files[key] = value
visit(f"signoff/{config}.toml", top)
if "def" not in files:
    sys.exit(f"signoff/{config}.toml names no files.def")
for key, value in files.items():
    print(key, value)
EOF
) || fail "could not read the files of signoff/$config.toml"
def=
while read -r key path; do
  [[ $path == build/* ]] || fail "files.$key is $path, outside the build folder"
  from=$source_build/${path#build/}
  [ -f "$from" ] || fail "no $from for files.$key"
  mkdir -p "$(dirname "$clone/$path")" && cp "$from" "$clone/$path" || exit 1
  say "files.$key: $path copied from $from"
  [ "$key" = def ] && def=$clone/$path
done <<< "$files"

# The gates held open, and the edit checked by extraction
if [ "${CONTROL:-0}" = 1 ]; then
  say "control run: the DEF is left unedited"
else
  say "holding the gates matching '$pattern' open in $def"
  THREADS=$threads python3 "$clone/tests/faults/hold_gates_open.py" "$def" "$pattern" || \
    fail "the gates could not be held open in a DEF that extracts cleanly"
fi

# Power and goals only, as in the run records
out=build/signoff/$name
console=$work/$name.txt
say "signoff run signoff/$config.toml ${variant:+-D variant=$variant }--only power,goals --out $out (in $clone)"
( cd "$clone" && signoff run "signoff/$config.toml" ${variant:+-D "variant=$variant"} --only power,goals -j "$threads" \
    --out "$out" ) 2>&1 | tee "$console"
say "console output in $console, logs in $clone/$out"
grep -Eq '^PASS +power' "$console" || fail "the power check did not pass, so nothing was measured"
figure=$(grep -Eo 'power_mw=[0-9.]+' "$console" | head -1)
[ -n "$figure" ] || fail "the run gave no power_mw"
if [ "${CONTROL:-0}" = 1 ]; then
  grep -Eq 'fail +power_mw' "$console" && fail "the power goal failed with the gates working ($figure)"
  say "PASS, the power goal holds with the gates working ($figure)"
else
  grep -Eq 'fail +power_mw' "$console" || fail "the power goal held with the gates held open ($figure)"
  say "PASS, the power goal fails with the gates held open: $(grep -E 'fail +power_mw' "$console" | sed 's/^ *//')"
fi
