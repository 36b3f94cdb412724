// -----------------------------------------------------------------------------
// models.f    simulation models of the kit cells and SRAM macros
// -----------------------------------------------------------------------------
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram_256x64.sv
