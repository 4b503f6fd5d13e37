stage,WNS,TNS,hold,overflow,DRC count,area
first placement stitched in x order (global route),0.997,0.000,-0.701,260605,,896383
first placement stitched in stripe order (global route),1.584,0.000,-0.680,0,,
second routed run: final (extracted),2.041,0.000,0.044,,69,948610
placement,1.592,0.000,-0.680,,,877678
clock tree and repair,2.167,0.000,0.100,,,940850
global route and repair,2.148,0.000,0.100,3,,946349
detailed route,2.148,0.000,0.100,,69,946375
final (extracted),2.172,0.000,0.066,,69,946375
whole sign-off (make signoff, clean clone),2.178,0.000,0.073,0,0,946360
ECO stall on the base (extracted),2.172,0.000,0.066,,69,946375
ECO flag on the base (extracted),2.172,0.000,0.066,,69,946375
ECO revision B: stall then flag (extracted),2.172,0.000,0.066,,69,946375
