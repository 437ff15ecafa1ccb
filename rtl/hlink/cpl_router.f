rtl/hlink/cpl_router.sv
