# ============================================================================
# segment_engine_rect.feeds.toml : supply feed points of the rectangular outline
# ============================================================================
# Supply enters at one bump a rail every 40 um on the M9 mesh, as in the
# L-shaped outline: VDD at (20 + 40i, 20 + 40j) um and VSS at
# (40 + 40i, 40 + 40j) um, each on a strap of its own net, over the whole
# rectangle. Included by the tops of releases 3.0 and 4.0, which share the
# outline.

[power]
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 60.0], ["M9", 20.0, 100.0], ["M9", 20.0, 140.0],
  ["M9", 20.0, 180.0], ["M9", 20.0, 220.0], ["M9", 20.0, 260.0], ["M9", 60.0, 20.0],
  ["M9", 60.0, 60.0], ["M9", 60.0, 100.0], ["M9", 60.0, 140.0], ["M9", 60.0, 180.0],
  ["M9", 60.0, 220.0], ["M9", 60.0, 260.0], ["M9", 100.0, 20.0], ["M9", 100.0, 60.0],
  ["M9", 100.0, 100.0], ["M9", 100.0, 140.0], ["M9", 100.0, 180.0], ["M9", 100.0, 220.0],
  ["M9", 100.0, 260.0], ["M9", 140.0, 20.0], ["M9", 140.0, 60.0], ["M9", 140.0, 100.0],
  ["M9", 140.0, 140.0], ["M9", 140.0, 180.0], ["M9", 140.0, 220.0], ["M9", 140.0, 260.0],
  ["M9", 180.0, 20.0], ["M9", 180.0, 60.0], ["M9", 180.0, 100.0], ["M9", 180.0, 140.0],
  ["M9", 180.0, 180.0], ["M9", 180.0, 220.0], ["M9", 180.0, 260.0], ["M9", 220.0, 20.0],
  ["M9", 220.0, 60.0], ["M9", 220.0, 100.0], ["M9", 220.0, 140.0], ["M9", 220.0, 180.0],
  ["M9", 220.0, 220.0], ["M9", 220.0, 260.0], ["M9", 260.0, 20.0], ["M9", 260.0, 60.0],
  ["M9", 260.0, 100.0], ["M9", 260.0, 140.0], ["M9", 260.0, 180.0], ["M9", 260.0, 220.0],
  ["M9", 260.0, 260.0], ["M9", 300.0, 20.0], ["M9", 300.0, 60.0], ["M9", 300.0, 100.0],
  ["M9", 300.0, 140.0], ["M9", 300.0, 180.0], ["M9", 300.0, 220.0], ["M9", 300.0, 260.0],
  ["M9", 340.0, 20.0], ["M9", 340.0, 60.0], ["M9", 340.0, 100.0], ["M9", 340.0, 140.0],
  ["M9", 340.0, 180.0], ["M9", 340.0, 220.0], ["M9", 340.0, 260.0],
]
sources.VSS = [
  ["M9", 40.0, 40.0], ["M9", 40.0, 80.0], ["M9", 40.0, 120.0], ["M9", 40.0, 160.0],
  ["M9", 40.0, 200.0], ["M9", 40.0, 240.0], ["M9", 40.0, 280.0], ["M9", 80.0, 40.0],
  ["M9", 80.0, 80.0], ["M9", 80.0, 120.0], ["M9", 80.0, 160.0], ["M9", 80.0, 200.0],
  ["M9", 80.0, 240.0], ["M9", 80.0, 280.0], ["M9", 120.0, 40.0], ["M9", 120.0, 80.0],
  ["M9", 120.0, 120.0], ["M9", 120.0, 160.0], ["M9", 120.0, 200.0], ["M9", 120.0, 240.0],
  ["M9", 120.0, 280.0], ["M9", 160.0, 40.0], ["M9", 160.0, 80.0], ["M9", 160.0, 120.0],
  ["M9", 160.0, 160.0], ["M9", 160.0, 200.0], ["M9", 160.0, 240.0], ["M9", 160.0, 280.0],
  ["M9", 200.0, 40.0], ["M9", 200.0, 80.0], ["M9", 200.0, 120.0], ["M9", 200.0, 160.0],
  ["M9", 200.0, 200.0], ["M9", 200.0, 240.0], ["M9", 200.0, 280.0], ["M9", 240.0, 40.0],
  ["M9", 240.0, 80.0], ["M9", 240.0, 120.0], ["M9", 240.0, 160.0], ["M9", 240.0, 200.0],
  ["M9", 240.0, 240.0], ["M9", 240.0, 280.0], ["M9", 280.0, 40.0], ["M9", 280.0, 80.0],
  ["M9", 280.0, 120.0], ["M9", 280.0, 160.0], ["M9", 280.0, 200.0], ["M9", 280.0, 240.0],
  ["M9", 280.0, 280.0], ["M9", 320.0, 40.0], ["M9", 320.0, 80.0], ["M9", 320.0, 120.0],
  ["M9", 320.0, 160.0], ["M9", 320.0, 200.0], ["M9", 320.0, 240.0], ["M9", 320.0, 280.0],
  ["M9", 360.0, 40.0], ["M9", 360.0, 80.0], ["M9", 360.0, 120.0], ["M9", 360.0, 160.0],
  ["M9", 360.0, 200.0], ["M9", 360.0, 240.0], ["M9", 360.0, 280.0],
]
