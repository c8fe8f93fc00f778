#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# install.sh : packages that the checks use
# ---------------------------------------------------------------------------
set -euo pipefail

# Debian packages
packages="make tcl python3 patch"
missing=""
for package in $packages; do
    dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
    apt-get update -qq
    apt-get install -y -qq $missing
fi

# Installed tools the project needs
for command in signoff verilator openroad; do
    command -v "$command" >/dev/null || { echo "install.sh: $command not found"; exit 1; }
done
