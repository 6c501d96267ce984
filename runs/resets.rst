.. ============================================================================
.. resets.rst : unit bench runs of reset faults and their fixes
.. ============================================================================

Reset faults found by the unit benches
======================================

.. sectnum::

This record keeps the unit bench runs that showed a reset fault and the runs
that passed after its fix. The rules that hold now are in the specification
(SDRAM controller, and Clock and reset plan, Clock crossings). Commits
82f16cd, 9f4af67 and 8adddf8 were made on work branches and landed on main
by cherry-pick as af8466f, 15ef171 and 54c0e1f, so only the landed hashes
can be checked out.

SDRAM controller start
----------------------

The controller's state had no configuration value, so a device that came out
of configuration with the state at SERVE could send a command before the
200 µs power-up wait. A slow variant of the SDRAM unit bench deposits SERVE
before the first clock edge. On commit 66bfc89 the first command came 35.7 ns
after the reset. Commit ce6dcc7 gives the state its configuration value of
POWER_WAIT, and the bench then sees PRECHARGE ALL as the first command, no
sooner than INIT_WAIT cycles after rst_sdram falls.

With rst_sdram held from time zero and every register random, 3 of 20
power-ups sent a stray command at 1.31 µs while the 200 µs wait held,
because a reset high from time zero gives the simulated local reset flop no
edge to set it. The device holds the flop set from configuration, so this is
a limit of the simulation, and the bench raises rst_sdram just after time
zero.

SDRAM reset after a command
---------------------------

A later sdram reset waited tRP before its PRECHARGE ALL. The unit bench
resets the sdram domain for four and five cycles just after the controller
lets out a REFRESH, an ACTIVE or a WRITE. The table below gives the cycles
from that command to the PRECHARGE ALL at the pins in ``make unit-sdram`` at
82f16cd, which waits tRFC, and with the same bench on the controller of
d5ff250, which waited tRP. Both round trips gave the same figures.

=========  =====  ========  =======  =======  ====================================
Command    Reset  Recovery  82f16cd  d5ff250  Checks failed at d5ff250
=========  =====  ========  =======  =======  ====================================
REFRESH    4      9         13       7        Recovery, tRFC wait, models (tRFC)
REFRESH    5      9         14       8        Recovery, tRFC wait, models (tRFC)
ACTIVE     4      8         13       7        Recovery, tRFC wait
ACTIVE     5      8         14       8        tRFC wait
WRITE      4      5         13       7        tRFC wait
WRITE      5      5         14       8        tRFC wait
=========  =====  ========  =======  =======  ====================================

The run at 82f16cd passed with 11,412 checks and the run at d5ff250 failed
26. With the tRP wait the models flag only the REFRESH, which gets 56 or
64 ns of its 66 ns. The ACTIVE and the WRITE still meet tRAS and tWR at the
devices, so those cases fail only against the controller's recovery figures
and the specified wait.

Link reset with clk_rx stopped
------------------------------

The rx flops that the tx and core sides sample were reset synchronously, so
with ``clk_rx`` stopped the core side of the command queue restarted from
zero while the rx write pointer stayed. The core then took old commands
again after the link reset, and once more when the clock returned and the
write pointer fell to zero. ``make -f mk/unit_link.mk link-stopped-clock``
and case 16 of the link unit bench show it. The table below gives their
results before and after the asynchronous clear.

==============================  =====================================  ==================
Bench                           Synchronous clear (RTL of 7247b82)     Asynchronous clear
==============================  =====================================  ==================
``link-stopped-clock``          5 old entries taken after the reset,   None taken, passes
                                59 more after the clock returned
Link unit case 16               5 old REG_WR and 1 old reply while     Passes
                                stopped, 10 more REG_WR and 54
                                commands of unknown type after the
                                clock returned, 44 peer violations
==============================  =====================================  ==================

The first column was taken with the RTL of commit 7247b82, the cell bench on
that commit and case 16 with ``tb_link +link_case=16`` on commit 9f4af67,
which adds the case. The second column is ``make unit-link`` on commit
8adddf8, which runs both.
