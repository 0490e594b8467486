Mutants of the top
==================

Sign-off's ``mutants`` check on the top caught 25 of its 30 drawn mutants in
run 08, against a bar of 85% (26). This run answered the survivors with
better tests, with the design and the draw unchanged, and ran
``signoff run signoff/sdd_top.toml --only bench,mutants -j 4`` with its own
output folder. The bench passed 20 of 20 items, its twelve runs taking about
21 s in Verilator, and the mutants came out at 27 of 30::

    number,draw,verdict,run,change
    7,all,caught,"test=resets,reset=ring","rtl/sdd_lane_if.sv:106: u_lane_if1.reload_request stuck at 0 in 'reload_request <= 1'b0;' ..."
    22,all,caught,test=review,"rtl/sdd_engine.sv:271: u_lane1.g_engine[6].u_engine.dec_winner[7] stuck at 0 as the condition of 'reliability[dec_winner[b]]' ..."

==========  ==================================  ==================================
Draw        Before (run 08)                     After
==========  ==================================  ==================================
all         25 of 30, survivors 3, 7, 22,       27 of 30, survivors 3, 23, 26
            23, 26
control     16 of 20                            16 of 20
==========  ==================================  ==================================

Register exchange (22)
----------------------

The mutant reads state 3's winner with its upper bit at 0 in the compare
that updates the oldest column's LSB reliability, in one engine of lane 1.
Random frames, the ISI set among them, have their survivors merged by that
column, so both rows hold the same reliability and no LLR changed in 1,536
blocks of the reference model. The new ``duobinary`` vector set sends a 1 + D
channel, with ISI terms equal to the levels (-36, -12, 12, 36) and a noise
sigma of 3, whose long error events keep the survivors into a state apart
through the whole window. ``model/gen_cases.py`` draws each block until the
same fault, planted in the generator's copy of the model's exchange step,
changes one of its LLRs. 138 draws gave the 64 blocks of two frames, and the
generator asserts that every kept block changes, so the fault shows in
whichever engine it sits. The ``review`` run sends both frames under their
own configuration and compares them bit-exact. On sign-off's mutated netlist
with this mutant, ``review`` failed with
``lane 1 engine 6 LSB of position 44 is -4, expected -2``.

Reload request (7)
------------------

The mutant never clears lane 1's reload request. With the ring running, the
lane then takes the next transfer early, inside the 150 ns after its reset
that the interface allows, so no outcome changes. A lane reset inside a long
ring reset shows it: the interface says that lane passes no frame until the
ring is back and has sent the defaults. The ring reset run did this for
lane 2 only and now does it for each lane in turn. With the mutant it failed
on a frame from lane 1 that may not come out.

Survivors left
--------------

These three change no output with legal inputs, by the readings below. None
was proved, and sign-off's prover did not decide them within its minute.

- 3, the young flag of the sequencer's fourth slot held at 0. A new slot is
  always the lowest free one, so slot 3 opens only while slots 0 to 2 are all
  in use. A slot is in use for at most the gap to the next opening plus 185
  core cycles, and frames whose starts meet in the join window open at least
  164 core cycles apart, so at most two slots are in use when one opens. A
  probe over the twelve runs and random seeds 3 to 10 saw two slots in use at
  an opening once, and slot 3 never opened.
- 23, a bit of a reliability difference held at 1 in a saturation compare
  whose result it cannot move (record 08).
- 26, the sequencer's write command not cleared at the first edge of a core
  reset. The write crossbars take the same synchronized reset and drop the
  command at the next edge, so no bank pin changes while the reset lasts two
  core cycles or more, which its 40 ns minimum gives. A probe of all sixteen
  banks' write enables over the twelve runs, with and without the mutant,
  saw the same writes: those registered before the reset, at the first edge
  in reset, and none after. The interface now states this, but the bench
  sees only the ports and does not check it.

The partition's own draw, which includes the top's bench, was not run again
here. Both levels run whole in the next clean sign-off.
