Picture of the routed layout
============================

This is the release 1.1 layout (:doc:`release_1.1`, 53,204 placed cells and
12 macros in ``build/flow/final/elara_adi.def``), drawn from its final GDS by
``flow/route_image.py`` with the Makefile's ``LEFS`` and ``--width 900``
(``make final-picture``), 900 x 563 pixels in 98 KB. The timings below were
taken on the third routed layout (:doc:`signoff_third`): the drawing took
5.8 s (3.3 s of it reading the GDS, 6.3 s wall with Python's start and 444 MB
at most).

.. image:: final.png
   :width: 700

The line-buffer macros are the four tall green blocks in the middle band and
the corner-turn banks the eight to their east, where banks 1 and 2 (and 5 and
6) stand 0.01 um apart and read as one block. M6 straps run east to west
in pairs 5.4 um apart, and M7 straps north to south in pairs 10.8 um apart.
The densest routing is in the middle band between the north and south macro
rows and just west of the line buffer.

Drawing
-------

Each pixel is 0.227 um square. Its shade is the summed area of the M3 to M7
signal wires in it, as a fraction of the pixel, so that dense M3 and M4 can
go above 1. Shapes of at least 0.1 um width count as straps and not as
signal wires.

==================== ====================== =========================================
item                 colour                 taken from
==================== ====================== =========================================
signal routing       white to dark blue,    GDS 30/0 to 70/0, shapes under 0.1 um wide
                     bands 0.05, 0.15, 0.3,
                     0.45, 0.6
macros               green, darker where    LEF ``SIZE``, placed by each instance's
                     routed over            transformation in the GDS
M6 straps            purple                 GDS 60/0, 0.1 um wide or more
M7 straps            red                    GDS 70/0, 0.1 um wide or more
die                  grey frame             GDS 235/0
==================== ====================== =========================================

The fakeram and fakeregfile cells are empty in the flow's GDS, so their
outlines come from the LEF. M1 and M2 are left out, because the M2 rails
would fill every row at this scale. The M5 straps and every via are left out
as well.

The script stops with an error, and leaves no picture, when the LEF has no
block macro, the GDS lacks the die or one of M3 to M7, no macro is placed, M6
or M7 has no strap, the PNG would pass ``--max-kb`` (200), or
``--time-limit`` (300 s) runs out. The time limit is a watchdog that also ends
a stalled read, and prints ``Timeout (0:05:00)!`` with the stack.
``tests/picture/run.sh`` draws a small generated layout, checks the macro's
place in it, and checks six refusals (no M7, no M6 strap, no block macro, a
missing LEF, an oversized PNG and a stalled read).

Image writer under Xvfb
-----------------------

OpenROAD's ``save_image`` works on this machine, both under ``xvfb-run -a``
and with ``QT_QPA_PLATFORM=offscreen`` and no X server. It fails in three
ways, and two of them exit with status 0. Without any display (``DISPLAY``
unset, as when Xvfb is started by hand and not exported) Qt cannot load its xcb plugin
(GUI-0076, GUI-0077) and openroad aborts on signal 6. With a display it needs
a picture size it can compute. In text mode (``-no_init`` without ``-gui``)
that means ``-resolution`` or ``-width``, and with ``-gui`` it also needs
``-area``, because the layout window has not been laid out yet when the script
runs (OpenROAD pull request 3913 describes the same on CI runners). Otherwise
it only warns ``[WARNING GUI-0078] Failed to write image`` and writes no file.
``gui::set_display_controls`` is refused in text mode (GUI-0001), so layers
can only be chosen with repeated ``-display_option {Layers/M1 false}``.

=============================================== =========== ===============================
openroad run on the final database              display     result
=============================================== =========== ===============================
``-no_init``, ``-resolution 0.2``               none        abort (GUI-0077), exit 134
``-no_init``, ``-resolution 0.2``               xvfb-run -a 1082 x 700, 1,198 KB, 9.0 s
``-no_init``, ``-resolution 0.2``               offscreen   1082 x 700, 1,162 KB, 5.7 s
``-no_init``, ``-width 900``                    offscreen   900 x 582, 852 KB
``-no_init``, no size                           xvfb-run -a GUI-0078, no file, exit 0
``-no_init``, ``-area`` only                    offscreen   GUI-0078, no file, exit 0
``-gui -no_init``, ``-resolution 0.2``          xvfb-run -a GUI-0078, no file, exit 0
``-gui -no_init``, ``-width 900``               xvfb-run -a GUI-0078, no file, exit 0
``-gui -no_init``, ``-area``, ``-resolution``   xvfb-run -a 1082 x 700, 1,185 KB, 5.7 s
``-gui -no_init``, ``-area``, ``-resolution``   offscreen   1082 x 700, 1,150 KB
=============================================== =========== ===============================

The log of the earlier failed attempt was not available, so which of these
cases it met is not known. The two silent ones are the likelier, because
openroad ends with status 0 and a make rule or script goes on without the
picture.

Even with M1, M2, the vias and the standard cells hidden, its 900-pixel PNG
is 869 KB (and the ``-web`` renderer's 565 KB), because the layers are blended
in RGBA. That is over the 200 KB budget, and the macro names and routing
cover the macros, so the picture is drawn from the GDS instead.

Before and after
----------------

============================================== ======== ======== =============================
drawing of the third routed layout             time     size     shows
============================================== ======== ======== =============================
``layout_image.py`` on the DEF, 720 px         15.2 s   13 KB    fillers as cells, M6 and M7
                                                                 with their signal wires
``save_image`` offscreen, 1082 px              5.7 s    1,162 KB every layer, blended
``route_image.py`` on the GDS, 900 px          5.8 s    99 KB    routing density, macros and
                                                                 the M6 and M7 straps
============================================== ======== ======== =============================

An earlier run of ``make final-picture`` on the routed DEF went past 30
minutes, but ``layout_image.py`` on that DEF took 15.2 s here (9 s of it
reading the DEF). ``make -n final-picture`` in a build folder without the earlier
databases lists the whole flow ahead of the picture, so that time was most
likely the stages being remade and not the drawing. That was not confirmed,
because that build folder was not read.

Not checked
-----------

The strap split at 0.1 um is by width only, since the GDS carries no net
names. A signal wire of 0.1 um or more on M6 or M7 would be drawn as a strap,
and none is in this layout (every narrow M6 and M7 shape is 0.032 um). The
picture was read by eye and against the macro origins in the DEF, and the
``Xvfb`` failure of ``xvfb-run`` without ``-a`` on a display number in use
was not tried.
