# PATH CLASSES
# name {from} {to}; ports PATTERN, regs PATTERNS (register instances), macros or all
set classes(siit_lane) {
  {ingress_ports      {ports in_*}                          {all}}
  {in_tready          {all}                                 {ports in_tready}}
  {egress_ports       {all}                                 {ports out_*}}
  {out_tready         {ports out_tready}                    {all}}
  {lookup_requests    {all}                                 {ports lkq_*}}
  {lookup_responses   {ports lkr_*}                         {all}}
  {lookup_credit      {ports lkq_credit}                    {all}}
  {sram_read          {macros}                              {all}}
  {sram_write         {all}                                 {macros}}
  {residue_loop       {regs u_egress.u_cutter.window_residue*} {regs u_egress.u_cutter.window_residue*}}
  {residue_fanout     {regs u_egress.u_cutter.window_residue*} {all}}
  {rotator_slices     {all}                                 {regs u_egress.g_slice*}}
  {whole_level        {all}                                 {all}}
}
set classes(siit_map) {
  {lookup_requests    {ports lkq*}                          {all}}
  {lookup_responses   {all}                                 {ports lkr*}}
  {table_inputs       {ports hst_*}                         {all}}
  {table_outputs      {all}                                 {ports hst_*}}
  {sram_read          {macros}                              {all}}
  {sram_write         {all}                                 {macros}}
  {bank_compare       {all}                                 {regs g_bank*.u_bank.resp_*}}
  {bank_access        {all}                                 {regs g_bank*.u_bank.access_*}}
  {bank_queues        {all}                                 {regs g_bank*.u_queue*}}
  {whole_level        {all}                                 {all}}
}
set classes(siit) {
  {ingress_ports      {ports in*_t*}                        {all}}
  {egress_ports       {all}                                 {ports out*_t*}}
  {egress_ports_exc   {all}                                 {ports out*_exc*}}
  {channel_in         {all}                                 {regs {*_q* lane_* map_rst_n*}}}
  {channel_out        {regs {*_q* lane_* map_rst_n*}}       {all}}
  {apb                {ports apb_*}                         {all}}
  {whole_level        {all}                                 {all}}
}
