/RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED .* FS ;$/{
  s/ FS ;$/ N ;/
  :rest
  n
  b rest
}
