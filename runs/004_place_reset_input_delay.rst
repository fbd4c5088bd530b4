.. ===========================================================================
.. 004_place_reset_input_delay.rst: placement stop on unconstrained resets
.. ===========================================================================

=====================================================
Run 004: placement stops on unconstrained reset ports
=====================================================

Global placement of the 158,014-cell netlist with ``constraints/func.sdc``
stopped at the constraint check that the flow runs before placing.

.. code-block:: text

   Warning: There are 2 input ports missing set_input_delay.
     apb_rst_n
     core_rst_n
   ERROR: check_setup is not clean

The SDC bounds both resets by ``set_max_delay 1000 -ignore_clock_latency``
and a hold false path, but gives them no input delay, so ``check_setup``
reports two unconstrained inputs. The same check is one of sign-off's
(``constrained``), so the flow keeps it fatal. The fix belongs in
``constraints/func.sdc`` (an input delay against the clock of each reset
synchronizer).

Until that lands, run 005 places the design with a copy of the SDC in the
build folder that adds ``set_input_delay 0`` on each reset port. No other
constraint was changed.
