#!/bin/bash
# ----------------------------------------------------------------------------
# eco_route.sh : ECO detailed route, retried after DRT-1231
# ----------------------------------------------------------------------------
#
# Usage: eco_route.sh STAGE, with FLOW_BUILD, PLATFORM_DIR and OPENROAD set.
# The router can stop on an untouched net's pin that has no access point
# (DRT-1231). The second attempt starts again from the saved global route
# with the named cells' nets released. On the first round that only moved
# the error to the next such pin, so the third routes every net on the
# kept guides.

set -o pipefail
stage=$1
rm -f "$FLOW_BUILD/${stage}_retry.txt"

for attempt in 1 2 3; do
    route_all=0
    [ "$attempt" = 3 ] && route_all=1
    ECO_STAGE=$stage ROUTE_ALL=$route_all env time -f "stage route $stage attempt $attempt: %e s, %M KB" \
        $OPENROAD flow/eco_route.tcl 2>&1 | tee "$FLOW_BUILD/logs/route_${stage}_$attempt.log"
    status=$?
    [ "$status" = 0 ] && exit 0
    [ "$status" = 3 ] || exit "$status"
    echo "eco_route.sh: DRT-1231 in attempt $attempt of $stage, retrying"
done
exit 1
