run,level,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,area um2,record
tile-synth-1,lsc_tile,21ca6bb,synthesis,+15.7 (estimate),0,,,,4766 cells,lanes-and-first-synthesis.rst
tile-place-1,lsc_tile,21ca6bb,global placement,+50.4,0,-10.0 (fast),0 (3 edges over with free tracks),,5776 placed,tile-first-placement.rst
tile-cts-1,lsc_tile,21ca6bb,clock tree,+12.4,0,+10.0,,,,tile-first-route.rst
tile-grt-1,lsc_tile,21ca6bb,global route,+28.8,0,+10.0,0,,,tile-first-route.rst
tile-route-1,lsc_tile,21ca6bb,detailed route and sign-off groups,+39.0,0,+9.2,0,0,6006 cells,tile-first-route.rst
tile-signoff-1,lsc_tile,c69bb3b,whole sign-off (FAIL: gatesim scan run),+39.0,0,+9.2,0,0,6006 cells,tile-signoff-1.rst
