Runs
====

One row a build of the full design. Slack is setup at SS with ideal clocks until the clock tree is built.
Cell area excludes the macros. Each row names the commit of the RTL and scripts that it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - cac28f7
     - placed, chains stitched
     - -462
     - -65.6
     - not timed
     - not routed
     - not routed
     - 100,159
     - 16,364
     - *First synthesis and placement at full size*
   * - 2
     - d9176c7
     - placed, chains stitched
     - -320
     - -90.1
     - not timed
     - not routed
     - not routed
     - 99,349
     - 16,292
     - *First synthesis and placement at full size*, Fixes
   * - 3
     - d8cba65
     - placed, chains stitched
     - -138
     - -24.3
     - not timed
     - not routed
     - not routed
     - 100,025
     - 16,394
     - *First synthesis and placement at full size*, Fixes
   * - 4
     - 50ef6db
     - routed, filled, GDS, full sign-off
     - -39.5 (router), -28 (sign-off)
     - -1.06 (router), -0.42 (sign-off)
     - +9.4 (router), met (sign-off, FF)
     - 0
     - 0 router violations; GDS check failed
     - 115,608
     - 29,342 (design area)
     - *First full pass to GDS and sign-off*
   * - 5
     - 29398fe
     - routed, filled, GDS, partial sign-off
     - +4.5 (router), +14.6 (sign-off)
     - 0
     - +9.7 (router), +9.6 (sign-off, FF)
     - 0
     - 0 router violations; 3 deck markers (V0.M1.AUX.3)
     - 118,617
     - 29,633 (design area)
     - *First full pass to GDS and sign-off*, Run 5
   * - 6
     - dbacbae
     - routed, repaired on extracted wires, GDS, whole sign-off (PASS)
     - +11.5 (router), +13.5 (sign-off)
     - 0
     - +10.2 (router), +9.6 (sign-off, FF)
     - 0
     - 0
     - 118,691
     - 18,186 (sign-off, no fill or taps)
     - *First full pass to GDS and sign-off*, Run 6
   * - 7
     - d1ee0ab
     - routed, repaired on extracted wires, GDS, whole sign-off (PASS)
     - +11.3 (router), +18.2 (sign-off)
     - 0
     - +10.2 (router), +9.5 (sign-off, FF)
     - 0
     - 0
     - 118,033
     - 18,081 (sign-off, no fill or taps)
     - *First full pass to GDS and sign-off*, Run 7
   * - 8
     - 3292cd7
     - three lanes, routed, repaired on extracted wires, GDS, whole sign-off (FAIL: clock-pin slew, a crossing, record)
     - +27.5 (router), +20.3 (sign-off)
     - 0
     - +4.1 (router), +3.8 (sign-off, FF)
     - 0
     - 0
     - 109,012
     - 16,840 (sign-off, no fill or taps)
     - *Closure at three lanes*, Run 8
   * - 9
     - 6e0829e (layout), 8d96d77 (sign-off configuration)
     - three lanes, routed, repaired on extracted wires, GDS, whole sign-off (only the record failed)
     - +11.5 (router), +6.2 (sign-off)
     - 0
     - +5.1 (router), +7.8 (sign-off, FF)
     - 0
     - 0
     - 109,074
     - 16,854 (sign-off, no fill or taps)
     - *Closure at three lanes*, Run 9
   * - 10
     - 700f2a7
     - make signoff from a clean checkout, whole sign-off (PASS), recorded
     - +11.5 (router), +6.2 (sign-off)
     - 0
     - +5.1 (router), +7.8 (sign-off, FF)
     - 0
     - 0
     - 109,074
     - 16,854 (sign-off, no fill or taps)
     - *Closure at three lanes*, Run 10
   * - 11
     - ec6aed0
     - make gds of release 1.0 on a new machine; final DEF equal to 1.0's (MD5)
     - +11.5 (router)
     - 0
     - +5.1 (router)
     - 0
     - 0
     - 109,074
     - as run 10
     - *Release 1.1: SRAM clock gating as an ECO*, Run 11
   * - 12
     - 3383f9e
     - ECO of release 1.1 on run 11, whole sign-off (28 passed; equiv and record failed)
     - +11.5 (router), +6.4 (sign-off)
     - 0
     - +5.1 (router), +7.8 (sign-off, FF)
     - 0
     - 0
     - 109,082
     - 16,856 (sign-off, no fill or taps)
     - *Release 1.1: SRAM clock gating as an ECO*, Run 12
   * - 13
     - b47a7ec
     - make signoff from a clean checkout: 1.0 and the ECO, whole sign-off of both (PASS), recorded
     - +11.5 (router), +6.4 (sign-off, ECO)
     - 0
     - +5.1 (router), +7.8 (sign-off, FF)
     - 0
     - 0
     - 109,082
     - 16,856 (sign-off, no fill or taps)
     - *Release 1.1: SRAM clock gating as an ECO*, Run 13
   * - 14
     - 2c7f91c
     - first build at 909 ps (release 2.0), whole sign-off (29 passed, record failed on the figures of 1.0)
     - -99.5 (global route), +10.8 (router), +15.5 (sign-off)
     - 0
     - +5.6 (router), +3.5 (sign-off, FF)
     - 0
     - 0
     - 108,894
     - 16,848 (sign-off, no fill or taps)
     - *Release 2.0: the 1,100 MHz grade*, Run 14
   * - 15
     - 6713482
     - make signoff from a clean checkout: release 1.0 rebuilt, the grade to GDS (DEF equal to run 14's), whole sign-off (PASS), recorded; the release run on it passed
     - as run 14
     - 0
     - as run 14
     - 0
     - 0
     - 108,894
     - 16,848 (sign-off, no fill or taps)
     - *Release 2.0: the 1,100 MHz grade*, Run 15
   * - 16
     - 001712d, the derivative's closure settings off
     - first layout of the derivative (``mimo_demod_compact``, 250.668 x 175.500 um) at 909 ps, whole sign-off (28 passed; slack -9.8 ps from ``llr_ready``, record without rows of the derivative)
     - -98.6 (global route), +10.6 (router), -9.8 (sign-off)
     - -5.97 (global route)
     - +7.2 (router), +7.1 (sign-off, FF)
     - 0
     - 0
     - 110,215
     - 16,876 (sign-off, no fill or taps)
     - *Release 3.0: the compact derivative*, Run 16
   * - 17
     - 6ce83b3
     - closure attempt 1 of the derivative: sign-off's slack, clocks and electrical checks passed, clock report in func passed, all view sessions passed their timing checks
     - -116.1 (global route), +21.4 (router), +8.1 (sign-off)
     - -11.07 (global route), 0 (router)
     - +0.8 (router), +4.7 (sign-off, FF)
     - 0
     - 0 (run 18, the same DEF)
     - 110,791
     - 16,907 (run 18, the same DEF)
     - *Release 3.0: the compact derivative*, Run 17
   * - 18
     - 17929c5
     - make signoff from a clean checkout: release 1.0 rebuilt, both levels to GDS (2.0's DEF with its released MD5, the derivative's equal to run 17's), whole sign-off of each level (PASS, 29 checks each) and their own checks, 21 of 21 steps; recorded
     - +15.5 (2.0), +8.1 (3.0), sign-off
     - 0
     - +3.5 (2.0), +4.7 (3.0), sign-off, FF
     - 0
     - 0
     - 108,894 (2.0), 110,791 (3.0)
     - 16,848 (2.0), 16,907 (3.0), sign-off, no fill or taps
     - *Release 3.0: the compact derivative*, Run 18
   * - 19
     - 4a30009
     - make signoff from a clean checkout: release 1.0 rebuilt, ``mimo_demod`` with 2.0's MD5, the base of release 3.1 (the derivative with 666 spare cells, DEF e82d9b26...), whole sign-off of each level (PASS, 29 checks each) and their own checks, 22 of 22 steps; 2 h 11 min
     - +15.5 (2.0), +13.4 (base), sign-off
     - 0
     - +3.5 (2.0), +6.7 (base), sign-off, FF
     - 0
     - 0
     - 108,894 (2.0), 111,709 (base)
     - 16,848 (2.0), 17,024 (base), sign-off, no fill or taps
     - *Release 3.1: symmetric LLRs by a metal-only change*, Run 19
   * - 20
     - 11818e0, d75cc54
     - make signoff from a clean checkout at 11818e0: release 1.0, the head's ``mimo_demod`` with spares, the base of 3.1 rebuilt with its MD5 and patched in metal only (DEF c664cc20...), own checks of both levels passed; both whole sign-offs stopped on a full disk, and the derivative's was run again at d75cc54 (reference cell names only): SIGNOFF PASS, 29 checks, recorded
     - +13.2 (3.1), sign-off; ``mimo_demod`` not signed off
     - 0
     - +6.7 (3.1), sign-off, FF
     - 0
     - 0
     - 111,709 (3.1), 109,545 (``mimo_demod``)
     - 17,024 (3.1), sign-off, no fill or taps
     - *Release 3.1: symmetric LLRs by a metal-only change*, Run 20
   * - 21
     - 3b4b343
     - make signoff from a clean checkout: release 1.0, the base of 3.1 with its MD5 and its patch (DEF c664cc20...), ``mimo_demod`` as in run 20 (DEF 6ce63f7f...), own checks of both levels passed; 3.1's sign-off passed, ``mimo_demod``'s failed on setup (``llr_ready`` to ``u_output.read_pointer``) and one V0.M1.AUX.3 marker; 2 h 06 min
     - -7.2 (``mimo_demod``), +13.2 (3.1), sign-off
     - -0.022 (``mimo_demod``)
     - +4.8 (``mimo_demod``), +6.7 (3.1), sign-off, FF
     - 0
     - 1 marker (``mimo_demod``)
     - 109,545 (``mimo_demod``), 111,709 (3.1)
     - 16,950 (``mimo_demod``), sign-off, no fill or taps
     - *Release 3.1: symmetric LLRs by a metal-only change*, Run 21
   * - 22
     - 8347bbf
     - make signoff from a clean checkout: as run 21, with the eco stage's clock-gate buffer and M1 test (``mimo_demod`` DEF 9e941160...); SIGNOFF PASS on both levels, recorded; 23 of 23 steps, 2 h 06 min
     - +5.1 (``mimo_demod``), +13.2 (3.1), sign-off
     - 0
     - +4.8 (``mimo_demod``), +6.7 (3.1), sign-off, FF
     - 0
     - 0
     - 109,498 (``mimo_demod``), 111,709 (3.1)
     - 16,946 (``mimo_demod``), 17,024 (3.1), sign-off, no fill or taps
     - *Release 3.1: symmetric LLRs by a metal-only change*, Run 22
   * - 23
     - e94ee98
     - make signoff from a clean checkout with the reset-edge repair: release 1.0, both levels laid out from the head's RTL (``mimo_demod`` DEF 7c9b4377..., ``mimo_demod_compact`` DEF 91fe3c7f...), own checks of ``mimo_demod`` passed; its sign-off failed on crossings (first synchronizer stage feeds logic), slew (3 pins) and setup; the derivative's whole sign-off had not ended when this was written
     - -4.0 (``mimo_demod``, sign-off), +10.5 (derivative, router)
     - -0.068 (``mimo_demod``, sign-off)
     - +6.2 (``mimo_demod``, sign-off, FF), +5.7 (derivative, router)
     - 0
     - 0 (router markers closed by the knots step)
     - not recorded
     - not recorded
     - *The reset-edge repair*, Run 23
   * - 24
     - e94ee98 with a change not committed
     - eco stage onward of ``mimo_demod`` from run 23's routed database, with a second repair after the knots
     - -5.0 (router)
     - -0.077
     - +3.8 (router)
     - 0
     - 0
     - not recorded
     - not recorded
     - *The reset-edge repair*, Run 23
   * - 25
     - 14e45b3
     - make signoff from a clean checkout with the falling-edge second stage; both levels laid out; ``mimo_demod`` -2.9 ps in the flow (two hold buffers on ``llr_ready``'s trunk), the derivative's eco stage stopped on a short after its first repair; stopped in ``mimo_demod``'s own checks, no whole sign-off
     - -2.9 (``mimo_demod``, router)
     - -0.012 (router)
     - +6.8 (``mimo_demod``, router)
     - 0
     - 1 short (derivative, eco stage)
     - not recorded
     - not recorded
     - *The reset-edge repair*, Run 25
   * - 26
     - 14e45b3 with the hold-buffer step of c81d6fc
     - eco stage onward of ``mimo_demod`` from run 25's routed database in the work build; ``signoff --only slack,electrical``: electrical passed, slack failed (-1.4 ps on one merge register, -988 ps from ``scan_en`` to the falling-edge stage's SE in shift)
     - +0.3 (router), -1.4 (sign-off, func)
     - 0 (router)
     - +6.8 (router)
     - 0
     - 0
     - not recorded
     - not recorded
     - *The reset-edge repair*, Run 25
   * - 27
     - d0167e2
     - make signoff in a clean checkout whose build started as a copy of the work build's (stages again from the scan stitch on both levels): SIGNOFF PASS on both levels, 29 checks each, every own check passed, recorded; 22 of 22 steps, 2 h 6 min
     - +4.4 (``mimo_demod``), +13.5 (derivative), sign-off
     - 0
     - +6.4 (``mimo_demod``), +5.5 (derivative), sign-off, FF
     - 0
     - 0
     - 109,944 (``mimo_demod``), 110,342 (derivative)
     - 16,922 (``mimo_demod``), 17,130 (derivative), sign-off, no fill or taps
     - *The reset-edge repair*, Run 27
