#!/usr/bin/env bash
# ============================================================================
# install.sh: install what the build needs and the machine does not provide
# ============================================================================
# Usage: tools/install.sh            install the packages, then check every tool
#        tools/install.sh --check    check every tool, install nothing
#
# The build machine provides the synthesis, place-and-route, simulation and
# equivalence tools, OpenROAD, OpenSTA, KLayout, Verilator, the IHP SG13G2
# kit and the sign-off command. This script installs the rest from Debian's
# packages, then checks that every command that `make signoff` and `make ci`
# call is on PATH and that the kit is in $PDK_ROOT. It exits 1 naming every
# tool that is still missing, so a build never starts without one.

set -euo pipefail

# Debian packages
#   make, python3     the flow and the project's scripts (standard library only)
#   time              /usr/bin/time, which times each flow stage
#   coreutils         timeout, md5sum
#   gcc               builds the Murphi models' checkers
#   rumur             Murphi model checker (make model)
#   git               the commit named in run records (make signoff-excerpt)
PACKAGES=(make python3 time coreutils gcc rumur git)

# Commands of the build machine, and who calls them
#   gatesyn           synthesis
#   laypnr            floorplan to final database, hand-off views
#   openroad, sta     pictures, reading the hand-off views
#   klayout           GDS merge, reading the GDS
#   poppy             benches on the RTL and the final netlists
#   eqcheck           equivalence of the final netlist
#   verilator         the sign-off command's simulations
#   signoff           the sign-off
MACHINE_TOOLS=(gatesyn laypnr openroad sta klayout poppy eqcheck verilator signoff)
PACKAGE_TOOLS=(make python3 /usr/bin/time timeout md5sum gcc rumur git)

check_only=0
if [ "${1:-}" = "--check" ]; then
    check_only=1
elif [ $# -gt 0 ]; then
    echo "install: unknown argument $1" >&2
    exit 2
fi

if [ $check_only -eq 0 ]; then
    if [ "$(id -u)" -eq 0 ]; then
        sudo=()
    elif command -v sudo > /dev/null; then
        sudo=(sudo)
    else
        echo "install: installing packages needs root or sudo" >&2
        exit 1
    fi
    export DEBIAN_FRONTEND=noninteractive
    "${sudo[@]}" apt-get update -q
    "${sudo[@]}" apt-get install -y -q "${PACKAGES[@]}" < /dev/null
fi

missing=()
for tool in "${PACKAGE_TOOLS[@]}" "${MACHINE_TOOLS[@]}"; do
    if ! command -v "$tool" > /dev/null; then
        missing+=("$tool")
    fi
done
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
    missing+=("IHP SG13G2 kit (\$PDK_ROOT/ihp-sg13g2)")
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/ihp-sg13g2" ]; then
    missing+=("flow platform (\$FLOW_HOME/platforms/ihp-sg13g2)")
fi

if [ ${#missing[@]} -gt 0 ]; then
    echo "install: missing: ${missing[*]}" >&2
    exit 1
fi
echo "install: every tool found"
