013: the four-state reset check on both revisions, and the capture-mode crossing of the core reset state
=========================================================================================================

Two sign-off checks were weaker than the requirements ask. The four-state
reset check ran on the base's source alone: ``tools/xcheck.sh`` took its
file list from ``rtl/``, and neither the final's part of ``make signoff``
nor the test command ran it on the final's patched source. And the
configurations of both tops held a ``[[crossing]]`` entry of scheme
``other`` for ``u_reset.ring_core_rst_n`` in capture mode, whose reason
(that ``test_mode`` bypasses the ring node's synchronizer of the core reset
state) is not true: that synchronizer, ``u_ring.u_core_reset_sync``, is a
``tex_sync`` with no ``test_mode`` input, and the only bypass is in
``tex_reset_sync``, on the reset pins. Nothing in the RTL, the bench of the
sign-off, the constraints or the layout changed.

Four-state reset check
----------------------

``tools/xcheck.sh --final`` runs the check on a copy of ``rtl/`` with
``eco/final_rtl.patch`` applied, and a bad-input patch from
``tests/cases/`` applies last to either revision (commit 440248a). On the
bench of release 1.1, which holds every input idle after each reset, both
revisions passed (659 samples each), and the base's bad input
(``xcheck_unreset_count.patch``, the front end's skid count without its
reset) failed on the final's source as on the base's.

Two probes then removed a reset from the final's own control state, each
in a patched copy of the final's source:

====================================================  ===================  ======================
Reset removed (final revision)                        Idle bench           Bench with traffic
====================================================  ===================  ======================
``fill_fault`` in ``tex_bank_wait_fifo``              passed (missed)      failed, as it must
``read_bypass`` in ``tex_bank_texel_select``          passed               passed
====================================================  ===================  ======================

``fill_fault`` is sticky, and its unknown reaches the ports only once a
bank pops, which no idle input makes happen. The bench now follows each
reset's idle window with a burst of traffic (commit 9151957): after the
power-up reset it writes descriptor 0 (a 256 x 256 2D texture of 32-bit
texels) and border color 0 on the ring, and after each reset it offers 16
footprints on blocks not yet cached, which all miss. A small L2 in the
bench takes every miss and answers it with two beats on consecutive
cycles under credit; a power-up reset at the pins resets it and a core
reset alone does not. Each burst must be taken and returned in full, with
misses sent. Printing of unknown samples stops after ten and each burst
gives up after 400 cycles, since the first run of the new bench on the
``fill_fault`` probe printed without end and filled the disk.

``read_bypass`` loads at every edge, so it is known from the first edge
after reset, before any pop, and in that cycle its unknown reaches only
the clock gate of the texel words. The check judges control outputs, and
this probe passes it; the README lists it among the weaknesses.

The ``fill_fault`` probe is now ``tests/cases/xcheck_final_unreset_fill_fault.patch``.
The test command runs the check on both revisions, the base's bad input on
both, and this bad input on the final; the final's part of ``make signoff``
runs ``tools/xcheck.sh --final`` before the final top's sign-off. A
rehearsal of CI with an empty home at commit 9151957 passed all 13 checks
of the test command.

Capture-mode crossing
---------------------

The tops of clean run 13 (below) were checked with ``signoff run
--only crossings -v`` on copies of both tops' configurations without the
``other`` entry, each with an output folder of its own. Both passed 7 of 7
items. In capture mode the check found exactly one crossing from this
source, and took it by the synchroniser entry, which already lists
capture, with its structure judged::

    capture  u_reset.ring_core_rst_n  clk  u_ring.u_core_reset_sync.stage1  ring_clk  synchroniser/u_ring.request
    func     u_reset.ring_core_rst_n  clk  u_ring.u_core_reset_sync.stage1  ring_clk  synchroniser/u_ring.request

Capture mode has 207 crossings in all, func mode 215: the 204 access fields
(qualified), the 3 handshake and reset-state synchronizers, and in func
mode alone the 8 reset-pin crossings. Commit 8eb069a drops the ``other``
entry from both tops' configurations.

Clean runs 13 and 14
--------------------

Clean run 13 was started at commit e1691e6 and again, from an empty build
folder, at commit b69b23e. The first start ended when the disk filled
(above): its bank's sign-off crashed in the gate-level simulation, and the
simulator's processes were stopped to free the disk.
The second start served the crossing probe on its routed tops and was
stopped once commit 8eb069a landed, before its tops' sign-off had ended.
Neither gives a figure here.

Clean run 14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a
fresh clone with an empty build folder at commit 8eb069a, from 23:58 UTC
on 2026-12-21 to 01:27 UTC on 2026-12-22 (about 1 h 28 min on 15 cores). All four configurations said
SIGNOFF PASS, and every own check of both revisions passed, the four-state
reset check on each revision's source among them. Its ``--record`` wrote
runs/signoff.csv again with the same content as clean run 12's, and
``scripts/release_figures.py`` printed the same figures from its build, so
the README's tables hold for both runs. Excerpts of its reports and logs::

    SIGNOFF PASS tex_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tex_l1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tex_bank_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tex_l1_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    XCHECK PASS: 1769 samples, no unknown control output after reset, 48 misses answered, 48 footprints returned   (base, signoff_base.log)
    XCHECK PASS: 1769 samples, no unknown control output after reset, 48 misses answered, 48 footprints returned   (final, signoff_final.log)
    tex_l1 crossings unlisted/capture pass - 0 crossings with no [[crossing]] entry
    tex_l1 crossings synchroniser/u_ring.request pass - 3 crossings
    tex_l1_final crossings unlisted/capture pass - 0 crossings with no [[crossing]] entry
    tex_l1_final crossings synchroniser/u_ring.request pass - 3 crossings
    tex_l1 setup/func/SS pass - 0.034022 ns (at least 0), miss_ready to u_fill.owed[6]$_DFF_P_/D
    tex_l1 hold/func/FF pass - 0.008046 ns (at least 0), u_bank3/texel_data[182] to u_return.u_merge.g_bank[3].value[182]$_DFF_P_/D
    tex_l1_final setup/func/SS pass - 0.023584 ns (at least 0), u_fill.bank_fill_data[201]$_DFFE_PP_/QN to u_bank0/fill_data[201]
    tex_l1_final hold/func/FF pass - 0.00711 ns (at least 0), u_bank1/texel_data[20] to u_return.u_merge.g_bank[1].value[20]$_DFF_P_/D
    tex_l1 drop/VDD pass - 1.9759 % (at most 2), 13.8 mV at u_bank3 (303.282, 156.87)
    tex_l1 drop/VSS pass - 1.422 % (at most 2), 9.95 mV at clock_clk_level_1_1 (38.556, 1.08)
    tex_l1_final drop/VDD pass - 1.8616 % (at most 2), 13 mV at u_bank3 (303.282, 156.87)
    tex_l1_final drop/VSS pass - 1.504 % (at most 2), 10.5 mV at clock_clk_level_2_1 (40.986, 23.76)

The layout pictures were drawn again from clean run 14's build; they are
not committed again, since every figure of the run matches clean run
12's. No ``--release`` run was made at these commits: release
1.1 stays commit 97eb5ea.
