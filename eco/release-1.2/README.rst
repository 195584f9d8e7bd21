Release 1.2's metal-only ECO
============================

Release 1.2 read an a priori LLR of -16 as -15 by a metal-only ECO of
release 1.1's routed lane, on spare cells (runs record "A priori LLR of -16
as a metal ECO"). From release 2.0 the rule stands in the lane's RTL, and the main
line runs none of these files: no make target, check or CI step reads this
folder.

The files are those of commit 40ab731 (release 1.2), under the same paths
from the repository root: the make include ``eco.mk``, the lane's patch and
script under ``eco/``, the checksums of release 1.1's start files, the layer
script, the start check, and the descriptions and sign-off configurations of
``lane-eco`` and ``slice-eco``. They run in a checkout of 40ab731, where they
stand at those paths, beside release 1.1's layouts.
