.. ============================================================================
.. removal.rst : full removal set
.. ============================================================================

Full removal set
================

The full removal set (``make removal-full``) runs the top-level removal case
for every single member and every pair of the twelve array members, 78 cases
in all. Each case pulls its members in mid-traffic, checks that every write
is taken and completed within the case's windows, restarts with the members
still absent and reads every written block back against the reference
model.

1 Partial run
-------------

The set was started with ``make removal-full TB_BUILD=0 JOBS=3`` on the RTL
of commit 3e2cf43 (commit e95d075 with the read-path survivor rule), on a
machine shared with other simulations, and was stopped after nine cases to
free its cores. The cases that ran are listed below.

==========  ===============  ===========  ==============  ==============  ===================================
Case        Writes taken     Completed    MEMBER_FAILED   After restart   Result
==========  ===============  ===========  ==============  ==============  ===================================
remove_0    54, late         40 of 94     0001            1ffe            Fails both windows, read-back exact
remove_0_1  49               40 of 89     0003            1ffc            Fails both windows, read-back exact
remove_0_2  48               40 of 88     0005            1ffa            Fails both windows, read-back exact
remove_0_3  48               40 of 88     0009            1ff6            Fails both windows, read-back exact
remove_0_4  49               40 of 89     0011            1fee            Fails both windows, read-back exact
remove_0_5  46               40 of 86     0021            1fde            Fails both windows, read-back exact
remove_0_6  48               40 of 88     0041            1fbe            Fails both windows, set limit of
                                                                          12,000 µs reached in the read-back
remove_0_7  48               40 of 88     0081            1f7e            Fails both windows, read-back exact
remove_0_8  47               40 of 87     0101            1efe            Fails both windows, read-back exact
==========  ===============  ===========  ==============  ==============  ===================================

Every case fails on its two traffic windows in the same way as the listed
removal cases of the top-level set. Every write must be taken within 800 µs
of the first removal and completed within 500 µs of the last one, and the
shortest flush after the last write is about 10.6 page times, 543 µs at the
testbench's 80 MB/s (review row P11). Every read-back that finished, 190
reads in each case with eight or more members present after the restart,
returned exactly the model's data with no read error. remove_0_6 reached the
set's limit of 12,000 µs of simulated time during its read-back.

2 Not run
---------

Sixty-nine of the 78 cases were not run: the single removals of members 1
to 11 and every pair that does not include member 0, except remove_0_9 to
remove_0_11, which were stopped unfinished. Of the pairs that hold a
stripe's P and Q together, only remove_0_1 ran. The set was not run on the
RTL of later commits.
The windows of the removal cases are not derived from the specification's
shortest flush, so no case can pass as written, and no pair has been seen to
pass.
