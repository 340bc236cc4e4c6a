#!/usr/bin/env bash
# Patched copies of release 3.2 from the Makefile's rule: revision 2 in build/mend/src, revision 3 in build/mend_r1/src
set -euo pipefail

cd "$(dirname "$0")/../.."
make --no-print-directory feco-src MEND=base DERIVATIVE=
make --no-print-directory feco-src MEND=feco DERIVATIVE=
echo "make_src: build/mend/src and build/mend_r1/src written"
