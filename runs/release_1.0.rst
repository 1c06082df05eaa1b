Release 1.0
===========

Commit and run
--------------

================================ ===========================================
Item                             Value
================================ ===========================================
Commit                           (to be filled from the release run)
Run                              (to be filled from the release run)
Variant and database             (to be filled from the release run)
Command                          (to be filled from the release run)
Machine, cores and run time      (to be filled from the release run)
================================ ===========================================

Verdict lines
-------------

The last lines of sign-off and of ``scripts/signoff.sh``, as printed:

.. code-block:: text

   (to be filled from the release run)

Items that miss, each with its entry in ``signoff/pending``:

(to be filled from the release run)

Main figures
------------

============================================ ================================
Figure                                       Value
============================================ ================================
setup slack, worst mode and corner           (to be filled from the release run)
hold slack, worst mode and corner            (to be filled from the release run)
slew, capacitance and fanout                 (to be filled from the release run)
static IR drop, VDD and VSS                  (to be filled from the release run)
``workload`` power, typical corner           (to be filled from the release run)
routed cells and utilization                 (to be filled from the release run)
DRC and LVS                                  (to be filled from the release run)
recurrence slack by lane, slow corner        (to be filled from the release run)
clock insertion delay, each corner           (to be filled from the release run)
scan chains and flops                        (to be filled from the release run)
============================================ ================================

The recurrence table of ``make recurrence-table`` and the Liberty arc table
of ``make liberty-arcs``:

(to be filled from the release run)

Hand-off views
--------------

``make handoff`` and its check, then ``make liberty-arcs`` and ``make
integration-tables`` with ``RELEASE_RUN`` set to this run:

.. code-block:: text

   (to be filled from the release run)

============================================ ================================
View                                         Size and checksum
============================================ ================================
``nampula_dru.gds``                          (to be filled from the release run)
``nampula_dru.lef``                          (to be filled from the release run)
``nampula_dru.v``                            (to be filled from the release run)
``nampula_dru_<corner>.lib``                 (to be filled from the release run)
``nampula_dru_<corner>.spef``                (to be filled from the release run)
``nampula_dru.func.sdc``, ``.scan.sdc``      (to be filled from the release run)
============================================ ================================

What was not run
----------------

(to be filled from the release run)
