#!/bin/sh
set -eu
cd "$(git rev-parse --show-toplevel)"

paths="rtl model tb tests design.json doc/specification.rst"

# New files go into a temporary index as intent-to-add, so that the diff
# shows them and nothing is staged in the real index.
index=$(mktemp)
trap 'rm -f "$index"' EXIT
GIT_INDEX_FILE=$index git read-tree HEAD
GIT_INDEX_FILE=$index git add --intent-to-add -- $paths
GIT_INDEX_FILE=$index git diff --no-color --no-ext-diff HEAD -- $paths > eco/lost_track.patch

echo "eco/lost_track.patch: $(grep -c '^diff --git' eco/lost_track.patch) files"
