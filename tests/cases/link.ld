/* ------------------------------------------------------------------------ */
/* link.ld  Memory layout of the test programs                              */
/* ------------------------------------------------------------------------ */

OUTPUT_ARCH(riscv)
ENTRY(_start)

SECTIONS
{
  .text 0x00000000 : { *(.text.start) *(.text*) }
  .block_edge 0x00003FF8 : { *(.block_edge) }
  .data 0x00010000 : { *(.data*) *(.rodata*) *(.sdata*) }
  .bss ALIGN(8) : { *(.bss*) *(.sbss*) }
  .cold 0x00040000 : { *(.cold) }
  .warm 0x00050000 : { *(.warm) }
  .signature 0x000F0000 : { *(.signature) }
  .range_top 0x000FFFF8 : { *(.range_top) }
}
