#!/bin/sh
# Map a patch cone to the spare cells
# Usage: map_cone.sh CONE.v MAPPED.v
exec gatesyn "$(dirname "$0")/map_cone.tcl" "$1" "$2"
