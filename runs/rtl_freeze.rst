RTL freeze
==========

The RTL is frozen at commit ``6fddaf3``: ``rtl/`` has not changed since, and
every later run is of that RTL. From here on an RTL change needs a reason
from a report, a review row or a failing test, and goes into this record.

================================ ==========================================
Item                             Value
================================ ==========================================
RTL                              ``rtl/`` at ``6fddaf3``, ``LANES`` = 4
Synthesized cells                25,234, of which 23,517 without ABC
                                 buffers (r13, clean rebuild)
Routed cells, after the ECOs     32,273 without fill (r14, sign-off's count)
Die                              1,695.84 x 1,130.22 um = 1,916,672 um2,
                                 aspect 1.5005
Core                             1,673.76 x 1,107.54 um = 1,853,756 um2
Utilization at the floorplan     53% of the first synthesis' area
                                 (``runs/r01_first_synthesis.rst``)
Routed utilization               65.1% without fill (r14)
================================ ==========================================

The outline follows from the first synthesis at 53% and 1.5:1 and has not
changed since run r02. Coverage (lines and branches) and the mutant check
run in CI from this point, as they already did before it.
