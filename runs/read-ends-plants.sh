#!/usr/bin/env bash
# ============================================================================
# read-ends-plants.sh : planted rules against the read-end unit tests
# ============================================================================
# usage: runs/read-ends-plants.sh PYTHON
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
python=${1:-python3}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

for plant in last_flag first_piece error_ignored before_mrd any_tag over_length; do
    mkdir -p "$scratch/$plant/tests/tb" "$scratch/$plant/tests/unit"
    cp "$root"/tests/tb/*.py "$scratch/$plant/tests/tb/"
    cp "$root"/tests/unit/test_read_ends.py "$root"/tests/unit/conftest.py "$scratch/$plant/tests/unit/"
    ln -s "$root/model" "$scratch/$plant/model"
    "$python" - "$plant" "$scratch/$plant/tests/tb/link.py" <<'PY'
import sys

plant, path = sys.argv[1], sys.argv[2]
text = open(path).read()
rules = {
    "last_flag": [("for at, (tag, _, length, status, _) in zip(times, sent):",
                   "for at, (tag, _, length, status, last) in zip(times, sent):"),
                  ("by_tag.setdefault(tag, []).append((at, length, status))",
                   "by_tag.setdefault(tag, []).append((at, length, last))"),
                  ("if status != linkmodel.STATUS_OK or received >= read.length:", "if status:")],
    "first_piece": [("if status != linkmodel.STATUS_OK or received >= read.length:", "if True:")],
    "error_ignored": [("if status != linkmodel.STATUS_OK or received >= read.length:",
                       "if received >= read.length:")],
    "before_mrd": [("while k < len(pieces) and pieces[k][0] < read.time_ns:", "while False:")],
    "any_tag": [("by_tag.setdefault(tag, [])", "by_tag.setdefault(0, [])"),
                ("pieces = by_tag.get(read.tag, [])", "pieces = by_tag.get(0, [])"),
                ("k = position.get(read.tag, 0)", "k = position.get(0, 0)"),
                ("position[read.tag] = k", "position[0] = k")],
    "over_length": [("received >= read.length", "received > read.length")],
}
for old, new in rules[plant]:
    if old not in text:
        sys.exit(f"plant {plant}: line not found: {old}")
    text = text.replace(old, new)
open(path, "w").write(text)
PY
    echo "== $plant"
    if (cd "$scratch/$plant" && "$python" -m pytest -q -p no:cacheprovider tests/unit/test_read_ends.py) \
            > "$scratch/$plant.log" 2>&1; then
        echo "not caught"
        status=1
    fi
    grep -E "^FAILED|passed|failed" "$scratch/$plant.log" | sed 's/ - .*//'
done
exit ${status:-0}
