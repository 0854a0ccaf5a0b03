# Die and core outlines of both levels, base and narrow revisions, the 900 MHz grade and the
# low-power revision

set revision base
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}

# Placement grid, in nm
# Cluster columns, channels and the west column are whole multiples of 432 nm, which is both a
# site width (54) and an M5 track pitch (48), so a cluster placed at any column origin keeps its
# pins on the top's tracks. Heights are whole multiples of 2160 nm (rows of 270 and M4 tracks of 48).
set column_grid 432
set height_grid 2160

# Cluster outline
# The narrow revision takes 5% of the top's width from the four cluster columns only. The 900 MHz
# grade (revision 900) and the low-power revision (lp) keep the base outline, so that they drop into
# the base revision's slot.
set cluster_columns [dict create base 212 narrow 199 900 212 lp 212]
set cluster_width_nm [expr {[dict get $cluster_columns $revision] * $column_grid}]
set cluster_height_nm [expr {174 * $height_grid / 2}]
set cluster_margin_x_nm [expr {2 * $column_grid}]
set cluster_margin_y_nm $height_grid

set cluster_width [expr {$cluster_width_nm / 1000.0}]
set cluster_height [expr {$cluster_height_nm / 1000.0}]
set cluster_die [list 0 0 $cluster_width $cluster_height]
set cluster_core [list [expr {$cluster_margin_x_nm / 1000.0}] [expr {$cluster_margin_y_nm / 1000.0}] \
  [expr {($cluster_width_nm - $cluster_margin_x_nm) / 1000.0}] \
  [expr {($cluster_height_nm - $cluster_margin_y_nm) / 1000.0}]]

# Top outline
# Every top coordinate counts from the die's southwest corner, so the narrow revision keeps the
# west and south edges and only the east edge moves.
set west_column_nm [expr {105 * $column_grid}]
set channel_nm [expr {27 * $column_grid}]
set spine_nm [expr {130 * 270}]

set top_width_nm [expr {$west_column_nm + 4 * $cluster_width_nm + 3 * $channel_nm}]
set top_height_nm [expr {2 * $cluster_height_nm + $spine_nm}]
set top_die [list 0 0 [expr {$top_width_nm / 1000.0}] [expr {$top_height_nm / 1000.0}]]
set top_core $top_die
set west_column_width [expr {$west_column_nm / 1000.0}]
set channel_width [expr {$channel_nm / 1000.0}]
set spine_height [expr {$spine_nm / 1000.0}]
set spine_bottom $cluster_height
set spine_top [expr {($cluster_height_nm + $spine_nm) / 1000.0}]

# Cluster origins in the top
# Cluster 0 is at the southwest, numbered by row. The south row is R0 and the north row MX, so
# every cluster's pin edge faces the spine.
set cluster_origins {}
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x_nm [expr {$west_column_nm + $column * ($cluster_width_nm + $channel_nm)}]
  if {$index < 4} {
    lappend cluster_origins [list [expr {$x_nm / 1000.0}] 0.0 R0]
  } else {
    lappend cluster_origins [list [expr {$x_nm / 1000.0}] $spine_top MX]
  }
}
