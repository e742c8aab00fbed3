# Hold repair with the kit's delay cells

# The platform's *xp* dont-use pattern bars the HB1xp67 to HB4xp67 delay cells. The resizer picks
# one hold buffer by delay per area, and an HB4xp67 gives about 30 ps at FF in 0.102 um2 against
# 12 ps in 0.073 um2 for a BUFx2. We free the LVT ones around hold repair alone and bar them again
# at once, so that synthesis, slew and setup repair never use them.
proc with_delay_cells {command} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $cells
  catch {uplevel 1 $command} result options
  set_dont_use $cells
  return -options $options $result
}
