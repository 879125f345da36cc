// Reference model of the slice for the testbench
`timescale 1ns / 1ps
package oduxc_model_pkg;

  `include "oduxc_gmp_reference.svh"
  `include "oduxc_client_pattern.svh"
  `include "oduxc_demapper.svh"
  `include "oduxc_express_checker.svh"
  `include "oduxc_credit_model.svh"

endpackage
