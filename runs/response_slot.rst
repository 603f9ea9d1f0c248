Response slot: the placement limit of a staging cycle
=====================================================

The specification (section Response queue) has a response spend one cycle
in the staging register, where it takes one of the two placement slots, so
that a result slot is free for it when the lookups placed in that cycle
retire; it leaves at the latest then. Up to commit 69df680 no testbench
check read when a response left, and no case offered two eligible lanes in
a staging cycle (0 of 574 stagings in ``banks``, the record *Top
sign-off*). Two one-line faults of ``rtl/lpm_placement.sv`` therefore
passed every run:

- line 62, ``if (other == lane)`` inverted: every pair's order bit reads 0
  (the self entry takes the pair expression, which is 0 for a lane against
  itself), so no eligible lane has another ahead of it and every eligible
  lane is granted;
- line 86, the limit held at two keys in a cycle that stages a response
  (the sign-off command's mutant ``response_staged`` stuck at 0).

A lane is a candidate only while its queue holds a key, so either a lane
in turn holds a key and only the two lanes in turn are eligible, or none
does and only the two lanes out of turn can be. Hence at most two lanes are
eligible in a cycle, both faults grant what the RTL grants whenever the
limit is two, and both grant two keys where the RTL grants one in a
staging cycle with two eligible lanes. This is reasoned from the RTL, not
proved.

Check and vectors
-----------------

Since commit cfc66d3 the testbench fails when the result of a lookup word
taken after a packet leaves in the cycle of the packet's response or
before it. Words taken after the packet wait in the intake until the
configuration unit is idle again, which is the response's staging cycle,
and are placed at least two cycles later, and every lookup takes the same
time from placement to retirement; so a response that leaves by the
retirement of its staging cycle's placements leaves first.

The ``ecc`` case ends with six rounds, each from a fence: sixteen words of
lanes 0 and 1, sixteen of lanes 2 and 3, 200 to 225 groups that give every
lane one word, a log read, and forty more groups (the case now has 4,470
beats and 7,891 expected words). The bursts and the group counts were
chosen in the simulator, with the same rounds on the tables of the
``workload`` case: with the groups alone no lane held a key in any of the
six staging cycles, and with bursts of twelve words two lanes in turn were
candidates in three of them and the line 62 fault failed one read.

Results
-------

Run response_slot_1, the simulator, on the files of cfc66d3:

=========================================== ============ ========================================
RTL                                          run ``ecc``   other runs
=========================================== ============ ========================================
released RTL                                  pass          all eleven pass
line 62 inverted                              5 errors      not run
line 86 held at two                           5 errors      not run
patched RTL and testbench of release 1.1     pass          all eleven pass
patched RTL, line 62 inverted                 5 errors      not run
patched RTL, line 86 held at two              5 errors      not run
=========================================== ============ ========================================

The five errors are the same for each fault, one for each of the last five
reads::

    ERROR ecc cycle 6523: response to the packet with tag f64, taken in cycle 6379,
      has not left before the result of tag f65, taken after it in cycle 6380
    ...
    ERROR ecc cycle 9238: response to the packet with tag 004, taken in cycle 9095,
      has not left before the result of tag 006, taken after it in cycle 9096

The run with random pacing on the same case (``+test=stalls +seed=11
+case=ecc``) passes with either fault: its gaps leave cycles with fewer
than two placements, and the response leaves in their free result slots.

A probe module in the simulator, which reads the hub's placement signals
and is not part of the repository, showed for the six reads of the
released RTL: in each staging cycle both lanes in turn were candidates and
all four queues held keys; the RTL granted one lane and the line 62 fault
both; the RTL's response left 129 cycles after its staging cycle each time,
and the fault's left 130, 136, 137, 137, 131 and 131 cycles after it. In
the first round the late response still left before any result of a word
taken after the read, so that round does not catch the fault.

The sign-off command's function checks (design, bench, coverage, mutants),
on a working tree whose RTL, testbench and vectors equal cfc66d3's:

- response_slot_2, ``signoff/lpm_cluster.toml``: all pass; bench 18 s;
  mutants 29 of 30 and 19 of 20 control, ``lpm_placement.sv:86`` caught
  by ``test=ecc``; survivors ``lpm_lane.sv:226`` (``update_pointer`` stuck
  at 1) and, in control, ``lpm_lane.sv:337``.
- response_slot_3, ``signoff/lpm_cluster_eco.toml`` (the patched RTL),
  beside CI: all pass; bench 20 s; mutants 29 of 30 (28 in release 1.1's
  run) and 18 of 20 control, ``lpm_placement.sv:86`` caught by
  ``test=ecc``; survivors ``lpm_lane.sv:226``, and in control
  ``lpm_lane.sv:337`` and ``lpm_tile_config.sv:71``. CI at cfc66d3 gave 29
  of 30 and 19 of 20: there the command set ``lpm_tile_config.sv:71``
  aside by rule, without proof ("changes only a RAM's idle pins, unused
  reads or order of words, or scan mode"), and its redrawn mutant was
  caught. Its help says that this analysis may not finish on a large
  design, and the mutant then stays a survivor.
- CI at cfc66d3 (clean clone, empty HOME, 1,318 s, exit 0): the released
  top's function checks gave the figures of response_slot_2, and the
  tile's 29 of 30 and 18 of 20 control, as in release 1.1.
- response_slot_4, ``--only bench`` on a clone of cfc66d3 with line 62
  inverted: ``FAIL bench 14 of 15 items passed``, ``run/test=ecc`` with the
  five errors above.

The line 62 fault is not in the sign-off command's draw of mutants; it
is caught only as shown here.
