#!/usr/bin/env bash
# Patched copies of release 3.2: revision 2 in build/mend/src, revision 3 in build/mend_r1/src
set -euo pipefail

cd "$(dirname "$0")/../.."
export LC_ALL=C
copied="rtl model tb tests/xprop tests/model tests/unit"

# $1 copy
fresh_copy() {
  rm -rf "$1"
  mkdir -p "$1/tests"
  for dir in $copied; do
    cp -r "$dir" "$1/$dir"
  done
}

# $1 copy, $2 patch
apply() {
  patch -p1 -s -N -d "$1" < "$2" || { echo "make_src: $2 does not apply to $1"; exit 1; }
}

# Revision 2: the frozen sources and the mend, without the revision-3 patches
fresh_copy build/mend/src
for patch in eco/mend/*.patch; do
  case $patch in *_rev3.patch) continue ;; esac
  apply build/mend/src "$patch"
done

# Revision 3: the functional ECO of release 3.0 first, then the mend without the revision-2 patches
fresh_copy build/mend_r1/src
for patch in eco/feco/*.patch; do
  apply build/mend_r1/src "$patch"
done
for patch in eco/mend/*.patch; do
  case $patch in *_rev2.patch) continue ;; esac
  apply build/mend_r1/src "$patch"
done

echo "make_src: build/mend/src and build/mend_r1/src written"
