KIT_MODELS=${KIT_MODELS:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}

# The kit has RVT models only, and the cells of the other threshold voltages have the same functions,
# so each combinational model file is copied once per voltage with the cell names renamed.
write_cell_library() {
  local library=$1
  local kit_file
  : > "$library"
  for kit_file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
      asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v; do
    if [[ ! -f $KIT_MODELS/$kit_file ]]; then
      echo "FAIL: kit model $KIT_MODELS/$kit_file is missing" >&2
      return 1
    fi
    for vt in R L SL; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$KIT_MODELS/$kit_file" >> "$library"
    done
  done
}
