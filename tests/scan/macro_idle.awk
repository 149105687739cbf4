# MACRO LINES
# macro NAME: rclk E rising U unknown, wclk E rising U unknown, ren_in not low at N edges, wen_in at N
$1 == "macro" && NF == 21 {
  lines++
  read_edges += $4;  if ($4 > 0) read_pins++
  write_edges += $9; if ($9 > 0) write_pins++
  if ($6 > 0) unknown_pins++
  if ($11 > 0) unknown_pins++
  unknown += $6 + $11
  read_enabled += $17;  if ($17 > 0) read_macros++
  write_enabled += $21; if ($21 > 0) write_macros++
  next
}
{ other++ }

END {
  pins = 2 * macros
  printf "macro clock pins with a rising edge: %d of %d (rclk %d, wclk %d), %d edges\n",
    read_pins + write_pins, pins, read_pins, write_pins, read_edges + write_edges
  printf "macro clock pins ever unknown: %d of %d, %d times\n", unknown_pins, pins, unknown
  printf "macro enables ever not low: ren_in on %d of %d macros (%d edges), wen_in on %d (%d edges)\n",
    read_macros, macros, read_enabled, write_macros, write_enabled
  if (lines != macros || other > 0) {
    printf "macro reports: %d of %d read, %d lines not understood\n", lines, macros, other
    exit 1
  }
  exit (read_edges + write_edges + unknown + read_enabled + write_enabled > 0)
}
