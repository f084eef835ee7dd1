#!/usr/bin/env bash
# Revision B's configuration left behind revision A's
set -euo pipefail
cd "$(dirname "$0")/../.."

# Copy the configurations and change one setting of revision A alone
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT
mkdir -p "$copy/signoff" "$copy/designs"
cp signoff/*.toml "$copy/signoff/"
cp design.json "$copy/"
cp designs/*.json "$copy/designs/"
sed -i 's/^patience = 6$/patience = 7/' "$copy/signoff/bridge.toml"
echo "revb_config_stale: signoff/bridge.toml changed, signoff/bridge_revb.toml not"

# Compare them
REVB_CONFIG_ROOT=$copy python3 scripts/revb_configs.py --check
