=======================================
C4: power read twice on one top layout
=======================================

Run S6 of the top read 114.0 mW of workload power in its first whole run and
125.4 mW in the recorded one, on the same layout and the same bench.

Diagnosis
=========

The top adds each partition's power from that partition's own sign-off run
(Section 11.4 of the specification), and every run of the sign-off command
empties its folder before it starts. The first top run was started while the
engine's run was being repeated on the engine's last GDS, and its levels
check failed for the same reason, reading an engine run that was not there.
The difference of the two top figures, 11.4 mW, equals the engine's own
figure (11.368 mW in runs S4 and S7), so the first top run counted the
engine at nothing. Only that figure of the first run was affected. The
recorded run read the engine's finished run and gives 125.4 mW.

The sign-off command's power check passed with the engine counted at
nothing instead of failing on a missing run, which the levels check of the
same run did report. This is listed as a weakness of the command's power
check and was not reproduced on purpose.

Fix
===

``make signoff`` (scripts/signoff.sh) runs the sign-off command at lane_quad,
then at ra_engine, then at the top, one after the other, and the B0 engine's
run before the B0 top's. No partition run is started by hand while a top run
is going, and each top figure in runs/ names the partition runs that it read.
