#!/bin/sh
# Violation map cases
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/route_violations
failed=0

# Run the map on one report of the small floorplan
map() {
    python3 scripts/route_violations.py --geometry $cases/geometry.txt --expect 8 --report $cases/$1.rpt > /tmp/route_violations_$1.txt 2>&1
}

# Map the whole report, one violation in each class
if map complete && grep -q '^total  *8  *4$' /tmp/route_violations_complete.txt; then
    echo "route-violations case complete: pass, 8 violations, 4 in the top region"
else
    echo "route-violations case complete: FAIL"; cat /tmp/route_violations_complete.txt; failed=1
fi

# Refuse a report cut inside a violation, one cut between two, and a line it cannot read
for case in truncated:ends.inside short:holds.7.violations garbled:is.not.a.bounding.box; do
    name=${case%%:*}
    if map $name; then
        echo "route-violations case $name: FAIL, the map passed a damaged report"; failed=1
    elif grep -q "ERROR .*${case#*:}" /tmp/route_violations_$name.txt; then
        echo "route-violations case $name: refused, as it must: $(grep ERROR /tmp/route_violations_$name.txt | sed 's/.*ERROR //')"
    else
        echo "route-violations case $name: FAIL, refused for another reason"; cat /tmp/route_violations_$name.txt; failed=1
    fi
done
exit $failed
