Release 1.2 sign-off of the three levels from a clean checkout
===============================================================

``make signoff`` ran on a clean clone of commit b355dd9 with an empty build folder. It
synthesized both netlists, built the two frozen levels side by side, started their sign-off runs
with the release bars, built the low-power level meanwhile, and ran its sign-off last.

The run had not ended when this record was written.
