#!/bin/bash
# Carries an ECO patch (eco/NN-*.patch) over a change of the base files that
# it patches: the base at REV with the patch applied is merged three-way with
# the working tree's base files, and the patch is written again against the
# working tree. A merge conflict stops it and leaves the patch as it was.
# usage: scripts/rebase_eco_patch.sh eco/20-doc.patch [REV]   (REV: HEAD)
set -euo pipefail
patch_file=$1
rev=${2:-HEAD}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
files=$(grep '^+++ b/' "$patch_file" | sed 's|^+++ b/||; s|\t.*||')
mkdir -p "$work/old" "$work/a" "$work/b"
for f in $files; do
    mkdir -p "$work/old/$(dirname "$f")" "$work/a/$(dirname "$f")" "$work/b/$(dirname "$f")"
    git show "$rev:$f" > "$work/old/$f"
    cp "$f" "$work/a/$f"
done
cp -r "$work/old" "$work/eco_old"
(cd "$work/eco_old" && patch -s -p1 --no-backup-if-mismatch < "$OLDPWD/$patch_file")
for f in $files; do
    cp "$f" "$work/b/$f"
    git merge-file -q "$work/b/$f" "$work/old/$f" "$work/eco_old/$f" \
        || { echo "FAIL conflict in $f"; exit 1; }
done
(cd "$work" && diff -ruN a b) > "$work/new.patch" || true
[ -s "$work/new.patch" ] || { echo "FAIL empty patch"; exit 1; }
cp "$work/new.patch" "$patch_file"
echo "rewrote $patch_file against the working tree"
