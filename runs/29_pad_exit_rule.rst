.. ============================================================================
.. 29_pad_exit_rule.rst : pad exit-length markers of the chip's deck
.. ============================================================================

=======================================
Run 29: pad exit-length rule (Pad.fR)
=======================================

The kit's DRC deck left 807 Pad.fR markers in the chip's marker files of
runs 23 to 27, which the sign-off command notes and does not count. The
rule stands in the deck's pad table (section 6.9) as "Min. recommended
Metaln exit length is 7.00 um", checked for Metal1 to TopMetal2. It is a
recommended rule. The deck runs it only while its recommended rules are on,
and the kit's DRC runner leaves it out with ``--no_recommended``.

``make pad-rule-probe`` (``scripts/pad_rule_probe.py``) pairs each kind of
I/O cell in the ring with a bond pad and runs the deck's pad table on each
pair alone, with nothing of the chip around it. Two bond pads were tried.
The flow's bond pad is placed against the I/O cell's pad edge exactly as the
ring script places it. The kit's own bond pad cell (an octagon of 68 um,
stacked from Metal3) overlaps that edge by 0.5 um.

.. code-block:: text

   flow_sg13g2_IOPadIOVdd         32  Pad.fR_M2=24 Pad.fR_M3=1 Pad.fR_M4=1 Pad.fR_M5=1 Pad.fR_TM1=1 Pad.fR_TM2=4
   flow_sg13g2_IOPadIOVss          9  Pad.fR_M2=4 Pad.fR_M3=1 Pad.fR_M4=1 Pad.fR_M5=1 Pad.fR_TM1=1 Pad.fR_TM2=1
   flow_sg13g2_IOPadIn             8  Pad.fR_M2=3 Pad.fR_M3=1 Pad.fR_M4=1 Pad.fR_M5=1 Pad.fR_TM1=1 Pad.fR_TM2=1
   flow_sg13g2_IOPadOut16mA       11  Pad.fR_M2=6 Pad.fR_M3=1 Pad.fR_M4=1 Pad.fR_M5=1 Pad.fR_TM1=1 Pad.fR_TM2=1
   flow_sg13g2_IOPadVdd           32  Pad.fR_M2=24 Pad.fR_M3=1 Pad.fR_M4=1 Pad.fR_M5=1 Pad.fR_TM1=1 Pad.fR_TM2=4
   flow_sg13g2_IOPadVss            9  Pad.fR_M2=4 Pad.fR_M3=1 Pad.fR_M4=1 Pad.fR_M5=1 Pad.fR_TM1=1 Pad.fR_TM2=1
   kit_sg13g2_IOPadIOVdd          14  Pad.fR_M3=3 Pad.fR_M4=3 Pad.fR_M5=3 Pad.fR_TM1=3 Pad.fR_TM2=2
   kit_sg13g2_IOPadIOVss          15  Pad.fR_M3=3 Pad.fR_M4=3 Pad.fR_M5=3 Pad.fR_TM1=3 Pad.fR_TM2=3
   kit_sg13g2_IOPadIn             15  Pad.fR_M3=3 Pad.fR_M4=3 Pad.fR_M5=3 Pad.fR_TM1=3 Pad.fR_TM2=3
   kit_sg13g2_IOPadOut16mA        15  Pad.fR_M3=3 Pad.fR_M4=3 Pad.fR_M5=3 Pad.fR_TM1=3 Pad.fR_TM2=3
   kit_sg13g2_IOPadVdd            14  Pad.fR_M3=3 Pad.fR_M4=3 Pad.fR_M5=3 Pad.fR_TM1=3 Pad.fR_TM2=2
   kit_sg13g2_IOPadVss            15  Pad.fR_M3=3 Pad.fR_M4=3 Pad.fR_M5=3 Pad.fR_TM1=3 Pad.fR_TM2=3

The ring holds 29 input, 15 output, 6 core supply, 6 core ground, 4 I/O
supply and 4 I/O ground pads. With the flow's pairs that gives
29 x 8 + 15 x 11 + 6 x 32 + 6 x 9 + 4 x 32 + 4 x 9 = 807 markers, and the
chip's marker file of run 27 holds 807 (457 on Metal2, 94 on TopMetal2 and
64 on each of Metal3, Metal4, Metal5 and TopMetal1), each within its pad's
pair. The ring's own shapes therefore add no Pad.fR marker. The kit's own
bond pad cell trips the rule against the same I/O cells as well, so no bond
pad that the kit provides meets it where it joins an I/O cell.

The rule is not fixed in the bond-pad placement. It is recommended, the
kit's own pad arrangement breaks it, and the bond pads stay where the ring
script places them. The markers are listed as such in the README.
