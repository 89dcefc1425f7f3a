==========================================================
mutants-1 and mutants-2: mutants and coverage of the bench
==========================================================

``signoff run signoff/snoop_filter.toml --only mutants,coverage``, 4 and 6
threads, on commits c1c8d75 (mutants-1) and 778906e (mutants-2).

mutants-1
=========

The first draw left four survivors, the most that the bar allows::

    survivor 6:  rtl/sf_secded_39_32_dec.v:50: bit 0 of a constant inverted in
                 'syndrome == (7'd1 << j)' (u_bank_1, way 0)
    survivor 19: rtl/sf_bank.v:368: u_bank_3.v_entry_coarse stuck at 0
    survivor 23: rtl/sf_bank.v:368: u_bank_0.v_tag_fatal[5] stuck at 0
    survivor 29: rtl/sf_egress.v:87: bit 81 of a snoop queue slot 7 write stuck at 0

Each showed a gap in the bench: no single-bit error in a tag word's check
bits, no coarse entry in bank 3, no uncorrectable tag word in way 5, and no
back-pressure long enough to fill every snoop queue slot with varied data.

Fix
===

The errors run now puts a single-bit error on every data and check bit of
every way in every bank, an uncorrectable tag word in each way of each bank,
and coarse entries in every bank followed by each opcode. The random runs hold
each egress channel for 12 to 40 cycles at a time with random payloads, which
sets every payload bit to both values in every slot of both queues. The bench
also compares ``rsp_data`` and ``snp_data`` in every cycle in which the valid is
high, and fails a valid that no message explains.

mutants-2
=========

The following table gives the figures before and after.

=============================  =========  =========  ================  ==============
Figure                         mutants-1  mutants-2  mutants-2 seed 2  0b50d18 seed 2
=============================  =========  =========  ================  ==============
All modules (bar 26 of 30)     26         30         28                29
Control logic (bar 14 of 20)   20         20         19                19
Line coverage                  98.8%      98.8%      --                --
Branch coverage                98.2%      98.2%      --                --
=============================  =========  =========  ================  ==============

Open
====

Two survivors of the draw with ``--seed 2`` remained. The first is
``rtl/sf_tag_check.v:54``, the lowest-way choice when two valid ways hold the
same tag. The interface now states that rule, and the errors run turns a
higher way into a clean copy of a lower way's tag word in every bank and
expects the lower way to hit. That mutant is now caught (29 of 30 with
``--seed 2`` on commit 0b50d18).

The second is ``rtl/sf_csr.v:108`` with ``write_handshake`` stuck at 1 (drawn
twice, under all modules and under control logic). The address, data and
strobes are then captured again in cycles without a handshake. The core acts
at the edge after the handshake on the values captured there, so the bench's
analysis finds no port that shows the difference. No proof was run, so it is
listed as a survivor, not as an equivalent mutant.
