#!/usr/bin/env bash
# OpenROAD with its result lines cut short
set -o pipefail
"${OPENROAD:-openroad}" "$@" | sed -E 's/^(RESULT .*) [0-9]+$/\1/'
