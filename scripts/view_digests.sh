#!/usr/bin/env bash
# ============================================================================
# view_digests.sh : digests of a hand-off folder's views
# ============================================================================
# Usage: scripts/view_digests.sh DIR FILE...
# A SPEF is digested without its *DATE line, which the extractor stamps with
# the time of each run, so that two extractions of one layout compare equal.
set -euo pipefail

cd "$1"
shift
for view in "$@"; do
  [[ -f $view ]] || { echo "missing  $view"; continue; }
  case $view in
    *.spef) echo "$(grep -v '^\*DATE ' "$view" | sha256sum | cut -d' ' -f1)  $view" ;;
    *)      sha256sum "$view" ;;
  esac
done
