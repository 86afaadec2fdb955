# ==============================================================
# views_gds_empty_top.py  Top cell without its placements
# ==============================================================
# expect FAIL gds_content
# The top keeps its name and boundary but loses every instance, as a
# stream that merged no cell layouts would.

top = layout.top_cells()[0]
top.clear_insts()
print(f"Fault: every instance of {top.name} removed")
