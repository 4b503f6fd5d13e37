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
new RTL (0955b42) with the old clock plan: final (extracted),2.153,0.000,0.061,,69,937188
SRAM lead 0.8 ns over the data registers and delay cells for hold: final (extracted),2.291,0.000,0.074,,69,924379
estimates from the extraction rules in every stage: final (extracted),2.103,0.000,0.093,,69,
ECO stall on the first base (extracted),2.172,0.000,0.066,,69,946375
ECO flag on the first base (extracted),2.172,0.000,0.066,,69,946375
ECO revision B on the first base: stall then flag (extracted),2.172,0.000,0.066,,69,946375
ECO stall on the final base (extracted),2.291,0.000,0.074,,69,924379
ECO flag on the final base (extracted),2.291,0.000,0.074,,69,924379
ECO revision B on the final base: stall then flag (extracted),2.291,0.000,0.074,,69,924379
closing sign-off of the base (make signoff, clean clone of e52a0aa),2.306,0.000,0.064,0,0,924352
closing sign-off of revision B (same run),2.307,0.000,0.064,0,0,924352
base with fill cells placed again after the route (extracted),2.291,0.000,0.074,,69,924352
closing sign-off of the base (make signoff, clean clone of 65ce2a1),2.306,0.000,0.064,0,0,924352
closing sign-off of revision B (same run),2.307,0.000,0.064,0,0,924352
release 1.1 of the base (signoff run --release from 3c3166e),2.306,0.000,0.064,0,0,924352
release 1.1 of revision B (signoff run --release from 3c3166e),2.307,0.000,0.064,0,0,924352
closing sign-off of the base (make signoff, clean clone of 84a4717),2.306,0.000,0.064,0,0,924352
closing sign-off of revision B (same run),2.307,0.000,0.064,0,0,924352
base signoff run --release after the bench change (80baa78),2.306,0.000,0.064,0,0,924352
revision B signoff run --release after the bench change (fe12211),2.307,0.000,0.064,0,0,924352
125 MHz baseline: routed base of release 1.1 timed at 8.0 ns (sign-off timing checks),0.306,0.000,0.064,,,924352
125 MHz grade first run: tap reach 800 um (stopped behind the tree: bank 0 SRAM clock lead 0.82 ns),,,,,,
125 MHz grade second run: tap reach 1400 um; reset trees rebuilt by the repair (sign-off timing checks),0.617,0.000,0.083,,69,
125 MHz grade: reset trees kept; tap reach 1400 um (stopped behind the tree: bank 0 SRAM clock lead 0.85 ns),,,,,,
125 MHz grade third run: tap reach 2000 um (extracted flow report),0.545,0.000,0.075,5,69,
125 MHz grade sign-off (signoff run --record on the third run),0.571,0.000,0.063,0,0,938137
fifth closing run: make signoff from a clean clone of 48aaecd (base),2.306,0.000,0.064,0,0,924352
fifth closing run: make signoff from a clean clone of 48aaecd (revision B),2.307,0.000,0.064,0,0,924352
fifth closing run: make signoff from a clean clone of 48aaecd (125 MHz grade),0.571,0.000,0.063,0,0,938137
release 1.2 (48aaecd): signoff run --release on rast_125,0.571,0.000,0.063,0,0,938137
release 1.2 (48aaecd): signoff run --release on rast,2.306,0.000,0.064,0,0,924352
release 1.2 (48aaecd): signoff run --release on rast_b,2.307,0.000,0.064,0,0,924352
125 MHz grade revision B first sign-off: spare flops on a full reset-tree leaf (electrical fanout fail),0.571,0.000,0.063,0,0,938137
125 MHz grade revision B sign-off (signoff run --record on the layout of 1ba57f8),0.571,0.000,0.063,0,0,938137
125 MHz grade revision B: signoff run --release from cd65e56 (working build),0.571,0.000,0.063,0,0,938137
release candidate (da53786, working build): signoff run --release on rast_125,0.571,0.000,0.063,0,0,938137
release candidate (da53786, working build): signoff run --release on rast,2.306,0.000,0.064,0,0,924352
sixth closing run (clean make signoff of 629423f): rast_125_b,0.571,0.000,0.063,0,0,938137
release 1.3 (629423f): signoff run --release on rast_125_b,0.571,0.000,0.063,0,0,938137
release 1.3 (629423f): signoff run --release on rast,2.306,0.000,0.064,0,0,924352
release 1.3 (629423f): signoff run --release on rast_b,2.307,0.000,0.064,0,0,924352
release 1.3 (629423f): signoff run --release on rast_125,0.571,0.000,0.063,0,0,938137
base power trial r: reset trees (final extracted; power_mw 42.029),2.253,0.000,0.071,,69,
base power trial s: spare flop within 200 um (final extracted; power_mw 40.341),2.188,0.000,0.085,,69,
base power trial c: inverter-only clock tree (final extracted; power_mw 39.936),2.228,0.000,0.076,,69,
base power trial p: power recovery after each repair (final extracted; power_mw 39.904; dropped),2.226,0.000,0.076,,69,
base power trial m2: tree aimed at 0.25 ns slew (final extracted; power_mw 38.558; taken),2.245,0.000,0.083,3,69,
release 1.4 base sign-off (signoff run --record on the layout of 4db171d),2.204,0.000,0.073,0,0,908494
release 1.4 revision B first sign-off (electrical fail: 3.05 ns slew on the stall rule's NOR),,,,,,
release 1.4 revision B sign-off (signoff run --record on the layout of 6c166a1),2.206,0.000,0.072,0,0,908494
seventh closing run (clean make signoff of 239fdb7): rast,2.204,0.000,0.073,0,0,908494
seventh closing run (clean make signoff of 239fdb7): rast_b,2.206,0.000,0.072,0,0,908494
seventh closing run (clean make signoff of 239fdb7): rast_125,0.571,0.000,0.063,0,0,938137
seventh closing run (clean make signoff of 239fdb7): rast_125_b,0.571,0.000,0.063,0,0,938137
release 1.4 (239fdb7): signoff run --release on rast,2.204,0.000,0.073,0,0,908494
release 1.4 (239fdb7): signoff run --release on rast_b,2.206,0.000,0.072,0,0,908494
release 1.4 (239fdb7): signoff run --release on rast_125,0.571,0.000,0.063,0,0,938137
release 1.4 (239fdb7): signoff run --release on rast_125_b,0.571,0.000,0.063,0,0,938137
small outline A: three upright west pairs with 136 um channels (global route),2.230,0.000,0.223,0,,
small outline B: three turned west pairs around a vertical channel (global route),1.904,0.000,0.200,0,,
small outline A routed: signoff run signoff/rast_s.toml --record,2.328,0.000,0.064,0,0,893835
small outline revision B: signoff run signoff/rast_s_b.toml --record,2.329,0.000,0.063,0,0,893835
release 1.5 (48d5528): make signoff with --release on rast,2.204,0.000,0.073,0,0,908494
release 1.5 (48d5528): make signoff with --release on rast_b,2.206,0.000,0.072,0,0,908494
release 1.5 (48d5528): make signoff with --release on rast_125,0.571,0.000,0.063,0,0,938137
release 1.5 (48d5528): make signoff with --release on rast_125_b,0.571,0.000,0.063,0,0,938137
release 1.5 (48d5528): make signoff with --release on rast_s,2.328,0.000,0.064,0,0,893835
release 1.5 (48d5528): make signoff with --release on rast_s_b,2.329,0.000,0.063,0,0,893835
flush mend: base with the flow of release 1.5 (CTS stopped: bank 6 SRAM lead 0.620 ns),,,,,,
flush mend: base with a tap reach of 2400 um (electrical fail: fanout 10 of 8 on the tree's first-level net),2.305,0.000,0.058,,,
flush mend: base with taps of either polarity (outline 2749.44 um moved every pin),2.308,0.000,0.075,,,
flush mend: base on the box fixed at 2750.40 um (SRAM read of bank 0 behind its read flops),1.436,0.000,0.059,,,
flush mend: base with the tap slew rule (taken),2.183,0.000,0.076,,,
flush mend: derivative with the tap slew rule (taken),2.120,0.000,0.035,,,
flush mend: grade on the box fixed at 2750.40 um (taken),0.542,0.000,0.070,,,
release 1.6 recording (signoff run --record --only ...): rast,2.249,0.000,0.078,0,,904515
release 1.6 recording (signoff run --record --only ...): rast_b,2.250,0.000,0.078,0,,904515
release 1.6 recording (signoff run --record --only ...): rast_125,0.565,0.000,0.074,0,,929873
release 1.6 recording (signoff run --record --only ...): rast_125_b,0.565,0.000,0.074,0,,929873
release 1.6 recording (signoff run --record --only ...): rast_s,2.051,0.000,0.013,0,,910341
release 1.6 recording (signoff run --record --only ...): rast_s_b,2.050,0.000,0.013,0,,910341
release 1.6 (64da0a0): make signoff with --release on rast,2.249,0.000,0.078,0,0,904515
release 1.6 (64da0a0): make signoff with --release on rast_b,2.250,0.000,0.078,0,0,904515
release 1.6 (64da0a0): make signoff with --release on rast_125,0.565,0.000,0.074,0,0,929873
release 1.6 (64da0a0): make signoff with --release on rast_125_b,0.565,0.000,0.074,0,0,929873
release 1.6 (64da0a0): make signoff with --release on rast_s,2.051,0.000,0.013,0,0,910341
release 1.6 (64da0a0): make signoff with --release on rast_s_b,2.050,0.000,0.013,0,0,910341
