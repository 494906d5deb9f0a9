# Supply rows of the payload macros

# Give a macro's M4 supply rows of one net as {x0 y0 x1 y1} lists
proc macro_supply_rows { inst net_name } {
  set rows {}
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getName] != $net_name } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] != "M4" } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend rows [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $rows
}
