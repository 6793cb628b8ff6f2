run,level,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,area um2,record
tile-synth-1,lsc_tile,21ca6bb,synthesis,+15.7 (estimate),0,,,,4766 cells,lanes-and-first-synthesis.rst
tile-place-1,lsc_tile,21ca6bb,global placement,+50.4,0,-10.0 (fast),0 (3 edges over with free tracks),,5776 placed,tile-first-placement.rst
tile-cts-1,lsc_tile,21ca6bb,clock tree,+12.4,0,+10.0,,,,tile-first-route.rst
tile-grt-1,lsc_tile,21ca6bb,global route,+28.8,0,+10.0,0,,,tile-first-route.rst
tile-route-1,lsc_tile,21ca6bb,detailed route and sign-off groups,+39.0,0,+9.2,0,0,6006 cells,tile-first-route.rst
tile-signoff-1,lsc_tile,c69bb3b,whole sign-off (FAIL: gatesim scan run),+39.0,0,+9.2,0,0,6006 cells,tile-signoff-1.rst
top-place-9,cuphea_lsc,af2a819,placement and repair,+87.5,0,+22.8 (slow),0 (1 edge over with free tracks),,17727 cells,top-first-pass.rst
top-place-22,cuphea_lsc,af2a819,placement and repair,+78.2,0,+23.8 (slow),,,,top-first-pass.rst
top-route-23,cuphea_lsc,af2a819,global route,-9.3,-350.5,-3.1,0 (12 edges over with free tracks),,,top-first-pass.rst
top-route-24,cuphea_lsc,af2a819,detailed route and extraction,+11.5,0,-12.0,0,0,,top-first-pass.rst
top-route-25,cuphea_lsc,af2a819,ECO repair after route; sign-off slack group +6.9 setup +0.04 hold,+1.2,0,+3.6,0,0,,top-first-pass.rst
tile-signoff-2,lsc_tile,49089ca,whole sign-off: SIGNOFF PASS,+39.0,0,+9.2,0,0,6006 cells,tile-signoff-2.rst
